diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -29,7 +29,7 @@
 words.hex      8          one expected atom-pair word, in beat order and then in
                           mask bit order
 beat_words.hex 8          for each beat, the number of words.hex lines it produces
-info.hex       8          eight values, in the order of the next table
+info.hex       8          nine values, in the order of the next table
 ============== ========== ==========================================================
 
 The lines of info.hex hold the following values.
@@ -45,6 +45,7 @@
 5    non-empty masks
 6    protocol errors
 7    chunks cut by a disable (always 0, because no case disables)
+8    candidates in an open chunk that the prefilter drops, the last one included
 ==== ============================================================================
 
 The words of one cluster pair keep their order, and so do the words of one
diff -ruN a/tests/cases/boundary/info.hex b/tests/cases/boundary/info.hex
--- a/tests/cases/boundary/info.hex
+++ b/tests/cases/boundary/info.hex
@@ -6,3 +6,4 @@
 0000000c
 00000000
 00000000
+00000006
diff -ruN a/tests/cases/dense/info.hex b/tests/cases/dense/info.hex
--- a/tests/cases/dense/info.hex
+++ b/tests/cases/dense/info.hex
@@ -6,3 +6,4 @@
 000001ea
 00000000
 00000000
+00000000
diff -ruN a/tests/cases/errors/info.hex b/tests/cases/errors/info.hex
--- a/tests/cases/errors/info.hex
+++ b/tests/cases/errors/info.hex
@@ -6,3 +6,4 @@
 00000011
 0000000b
 00000000
+00000001
diff -ruN a/tests/cases/lastdrop/info.hex b/tests/cases/lastdrop/info.hex
--- a/tests/cases/lastdrop/info.hex
+++ b/tests/cases/lastdrop/info.hex
@@ -6,3 +6,4 @@
 00000232
 00000000
 00000000
+00000190
diff -ruN a/tests/cases/mixed/info.hex b/tests/cases/mixed/info.hex
--- a/tests/cases/mixed/info.hex
+++ b/tests/cases/mixed/info.hex
@@ -6,3 +6,4 @@
 00000106
 00000000
 00000000
+000000a4
diff -ruN a/tests/cases/small/info.hex b/tests/cases/small/info.hex
--- a/tests/cases/small/info.hex
+++ b/tests/cases/small/info.hex
@@ -6,3 +6,4 @@
 00000005
 00000000
 00000000
+00000000
diff -ruN a/tests/cases/swap/info.hex b/tests/cases/swap/info.hex
--- a/tests/cases/swap/info.hex
+++ b/tests/cases/swap/info.hex
@@ -6,3 +6,4 @@
 00000960
 00000000
 00000000
+00000000
diff -ruN a/tests/cases/workload/info.hex b/tests/cases/workload/info.hex
--- a/tests/cases/workload/info.hex
+++ b/tests/cases/workload/info.hex
@@ -6,3 +6,4 @@
 00000ac1
 00000000
 00000000
+0000157d
