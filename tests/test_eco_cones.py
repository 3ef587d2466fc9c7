# ============================================================================
# test_eco_cones.py
# Unit tests of the ECO cone planner
# ============================================================================

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_cones.py")
LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*"

PORTS = """  input clk;
  input a;
  input b;
  input c;
  input sel;
  output y;
"""

# Register r0 keeps its function, r1 reads b & c as well, r2 is new
START = """module tile (clk, a, b, c, sel, y);
""" + PORTS + """  wire ab;
  wire next0;
  wire q0_n;
  wire next1;
  wire q1_n;
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(ab));
  OR2x2_ASAP7_75t_R u_or (.A(ab), .B(c), .Y(next0));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(next0), .QN(q0_n));
  INVx1_ASAP7_75t_R u_out (.A(q0_n), .Y(y));
  AND2x2_ASAP7_75t_R u_pick (.A(sel), .B(a), .Y(next1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(next1), .QN(q1_n));
endmodule
"""

NEW = """module tile (clk, a, b, c, sel, y);
""" + PORTS + """  wire ab;
  wire next0;
  wire q0_n;
  wire picked;
  wire bc;
  wire next1;
  wire q1_n;
  wire q1;
  wire mixed;
  wire q2_n;
  AND2x2_ASAP7_75t_R g1 (.A(b), .B(a), .Y(ab));
  OR2x2_ASAP7_75t_R g2 (.A(ab), .B(c), .Y(next0));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(next0), .QN(q0_n));
  INVx1_ASAP7_75t_R g3 (.A(q0_n), .Y(y));
  AND2x2_ASAP7_75t_R g4 (.A(sel), .B(a), .Y(picked));
  AND2x2_ASAP7_75t_R g5 (.A(b), .B(c), .Y(bc));
  OR2x2_ASAP7_75t_R g6 (.A(picked), .B(bc), .Y(next1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(next1), .QN(q1_n));
  INVx1_ASAP7_75t_R g7 (.A(q1_n), .Y(q1));
  XOR2x2_ASAP7_75t_R g8 (.A(ab), .B(q1), .Y(mixed));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(mixed), .QN(q2_n));
endmodule
"""


def run(folder, *extra, start=START, new=NEW):
    paths = {}
    for name, text in (("start.v", start), ("new.v", new)):
        paths[name] = os.path.join(folder, name)
        with open(paths[name], "w") as handle:
            handle.write(text)
    command = [sys.executable, SCRIPT, "--start", paths["start.v"], "--new", paths["new.v"],
               "--liberty", LIBERTY, "--top", "tile", "--patterns", "8192", "--check-patterns", "8192",
               "--check-seed", "7", "--plan", os.path.join(folder, "plan.json"), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def read_plan(folder):
    with open(os.path.join(folder, "plan.json")) as handle:
        return json.load(handle)


def write_plan(folder, plan):
    with open(os.path.join(folder, "plan.json"), "w") as handle:
        json.dump(plan, handle)


# ----------------------------------------------------------------------------
# Plans
# ----------------------------------------------------------------------------


def test_plan():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder)
        assert code == 0, output
        plan = read_plan(folder)
        assert [item["name"] for item in plan["new_registers"]] == ["r2"]
        assert [item["name"] for item in plan["changed_registers"]] == ["r1"]
        assert plan["changed_registers"][0]["method"] == "patch o|x&y"
        assert plan["changed_registers"][0]["old_net"] == "next1"
        reused = {item["net"]: item["inverted"] for item in plan["reused_nets"]}
        assert reused == {"ab": False, "b": False, "c": False, "q1_n": True}, reused
        masters = sorted(cell["master"] for cell in plan["new_cells"])
        assert masters == ["AO21x1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "XOR2x2_ASAP7_75t_R"], masters
        assert plan["removed_cells"] == []
        assert "2 of 2 ECO registers proved" in output, output


def test_plan_is_deterministic():
    with tempfile.TemporaryDirectory() as folder:
        assert run(folder)[0] == 0
        first = read_plan(folder)
        assert run(folder)[0] == 0
        assert read_plan(folder) == first


def test_cone_copy():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder, "--no-patch")
        assert code == 0, output
        plan = read_plan(folder)
        assert plan["changed_registers"][0]["method"] == "cone"
        masters = sorted(cell["master"] for cell in plan["new_cells"] if cell["origin"] != "inverter")
        assert masters == ["AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R", "XOR2x2_ASAP7_75t_R"], masters


def test_dead_cells():
    # r1 no longer reads sel, so the old AND gate loses its only load
    new = NEW.replace("AND2x2_ASAP7_75t_R g4 (.A(sel), .B(a), .Y(picked));",
                      "AND2x2_ASAP7_75t_R g4 (.A(c), .B(a), .Y(picked));")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder, "--no-patch", new=new)
        assert code == 0, output
        plan = read_plan(folder)
        assert plan["removed_cells"] == [{"name": "u_pick", "master": "AND2x2_ASAP7_75t_R"}]


def test_constants():
    # r3 takes a constant: from the start netlist's tie net where it has one
    new = NEW.replace("endmodule", """  wire zero;
  wire q3_n;
  TIELOx1_ASAP7_75t_R t0 (.L(zero));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(zero), .QN(q3_n));
endmodule""")
    tied = START.replace("endmodule", """  wire low;
  wire spare;
  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  AND2x2_ASAP7_75t_R u_spare (.A(low), .B(a), .Y(spare));
endmodule""")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder, new=new)
        assert code == 0, output
        plan = read_plan(folder)
        ties = [cell for cell in plan["new_cells"] if cell["origin"] == "tie"]
        assert [cell["master"] for cell in ties] == ["TIELOx1_ASAP7_75t_R"], ties
        register = [item for item in plan["new_registers"] if item["name"] == "r3"][0]
        assert register["pins"]["D"] == ties[0]["pins"]["L"]

        code, output = run(folder, start=tied, new=new)
        assert code == 0, output
        plan = read_plan(folder)
        assert not [cell for cell in plan["new_cells"] if cell["origin"] == "tie"]
        register = [item for item in plan["new_registers"] if item["name"] == "r3"][0]
        assert register["pins"]["D"] == "low"


# ----------------------------------------------------------------------------
# Check of a plan
# ----------------------------------------------------------------------------


def test_check_passes():
    with tempfile.TemporaryDirectory() as folder:
        assert run(folder)[0] == 0
        code, output = run(folder, "--check")
        assert code == 0, output


def test_check_fails_without_a_copied_cell():
    with tempfile.TemporaryDirectory() as folder:
        assert run(folder)[0] == 0
        plan = read_plan(folder)
        plan["new_cells"] = [cell for cell in plan["new_cells"] if cell["master"] != "XOR2x2_ASAP7_75t_R"]
        write_plan(folder, plan)
        code, output = run(folder, "--check")
        assert code == 1, output
        assert "has no driver" in output or "loads but no driver" in output, output


def test_check_fails_on_a_moved_pin():
    with tempfile.TemporaryDirectory() as folder:
        assert run(folder)[0] == 0
        plan = read_plan(folder)
        for cell in plan["new_cells"]:
            if cell["master"] == "XOR2x2_ASAP7_75t_R":
                cell["pins"]["A"] = "next0"
        write_plan(folder, plan)
        code, output = run(folder, "--check")
        assert code == 1, output
        assert "reg:r2" in output, output


def test_check_fails_on_a_missing_change():
    with tempfile.TemporaryDirectory() as folder:
        assert run(folder)[0] == 0
        plan = read_plan(folder)
        plan["changed_registers"] = []
        write_plan(folder, plan)
        code, output = run(folder, "--check")
        assert code == 1, output
        assert "reg:r1" in output, output


def test_self_test_mode():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder, "--self-test")
        assert code == 0, output
        assert output.count("is rejected") == 2, output


# ----------------------------------------------------------------------------
# Inputs that must stop the run
# ----------------------------------------------------------------------------


def test_unparsed_statement_fails():
    start = START.replace("endmodule", "  always @(posedge clk) y <= a;\nendmodule")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder, start=start)
        assert code == 1, output
        assert "FAIL" in output, output


def test_unknown_master_fails():
    new = NEW.replace("XOR2x2_ASAP7_75t_R g8", "XOR2x2_ASAP7_75t_Q g8")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder, new=new)
        assert code == 1, output
        assert "XOR2x2_ASAP7_75t_Q" in output, output


def test_missing_plan_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder)
        assert code == 0
        os.remove(os.path.join(folder, "plan.json"))
        code, output = run(folder, "--check")
        assert code == 1, output
        assert "FAIL" in output, output


def test_changed_output_port_fails():
    new = NEW.replace("INVx1_ASAP7_75t_R g3 (.A(q0_n), .Y(y));", "BUFx2_ASAP7_75t_R g3 (.A(q0_n), .Y(y));")
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder, new=new)
        assert code == 1, output
        assert "port:y" in output, output


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
