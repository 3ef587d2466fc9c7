..
   ===========================================================================
   release-1.3.rst
   Release run of version 1.3
   ===========================================================================

===========
Release 1.3
===========

Release 1.3 is a new base of the tile, built from its RTL with the partition
of release 1.1, so that the partition's port budgets hold in all four of its
places (run record "Budget closure"). Its sign-off run was made from a clean
clone of commit bb4720f, with ``build/`` a link to an empty folder, on 15
cores that a development sign-off and DRC runs of further seeds shared:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

@MAKE@ The partition's GDS came out equal to release 1.1's byte for byte
(SHA-1 ``6ffbfde2...``), and the tile's GDS (``19ff6ee3...``) equal to that of
the development build of the same flow, whose whole sign-off passed too.

The commits after bb4720f add the recorded figures, documents, records and
the open items' rows; none of them is an input of the build.

1 Verdict lines
===============

@VERDICTS@

2 Project checks
================

@CHECKS@

3 Flat timing and the budget table
==================================

@FLAT@

4 Targets
=========

@TARGETS@

5 Hand-off manifest
===================

@MANIFEST@
