import pathlib
import random
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "spare_report.py"
CASE = ROOT / "tests" / "cases" / "spares"
GOOD = CASE / "good.def"
LEF = CASE / "cells.lef"

sys.path.insert(0, str(ROOT / "scripts"))

import spare_report as sr  # noqa: E402


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def coverage(def_file, limit=6, *extra):
    return run("coverage", "--def", def_file, "--lef", LEF, "--limit", limit, *extra)


def last_line(text):
    return text.strip().splitlines()[-1]


def variant(tmp_path, old, new, count=1):
    text = GOOD.read_text()
    assert text.count(old) == count
    path = tmp_path / "variant.def"
    path.write_text(text.replace(old, new))
    return path


# good.def: rows 0..5 are 400 sites (0..21.6 um) at y 0..1.62, rows 6..9 are 60
# sites (0..3.24 um) at y 1.62..2.7. Site centers: x = 0.027 + 0.054 i, y = row y
# + 0.135. Group boxes (from the cells' origins and LEF widths):
#   g01 x 1.080..3.672,  y 0..0.54    center (2.376, 0.270)
#   g03 x 9.720..12.312, y 0.54..1.08 center (11.016, 0.810)
#   g02 x 17.280..20.574 (its inv_2 ends at 20.574), y 0..0.54 center (18.927, 0.270)
# The largest distance is on the top full row (y 1.485), between g01 and g03:
# |x - 2.376| + 1.215 = |x - 11.016| + 0.675 at x = 6.426, which is no site
# center; the flanking sites 6.399 and 6.453 give 4.023 + 1.215 = 5.238 (g01)
# and 4.563 + 0.675 = 5.238 (g03), the first is reported. The other local maxima
# are lower: between g03 and g02 on that row 4.887 (site 15.255); the row ends
# 3.564 and 3.861; the short rows at most 4.644 (site (0.027, 2.565) to g01).
# Without g03 the top row's crossing of g01 and g02 at x = 10.6515 gives 9.477
# at site 10.665 (to g02: 8.262 + 1.215).
def test_good_case_passes_with_hand_computed_worst():
    status, out = coverage(GOOD, 6, "--expect-groups", "2:3")
    assert status == 0, out
    assert last_line(out).startswith("check-spares: PASS (")
    assert "worst: 5.238 um (L1) from site (6.399, 1.485) of ROW_5, nearest group g01 at (2.376, 0.270)" in out
    assert "2640 sites" in last_line(out)
    assert "g02     13       18.927        0.270" in out
    assert "by role: dff 6, inv 4, buf 3," in out


def test_limit_below_worst_fails():
    status, out = coverage(GOOD, 5.2)
    assert status == 1
    assert last_line(out).startswith("check-spares: FAIL (a site 5.238 um from the nearest group, over 5.2 um")
    status, out = coverage(GOOD, 5.238)
    assert status == 0, out


def test_group_removed_fails(tmp_path):
    cut = tmp_path / "without_g03.def"
    status, out = run("remove", "--def", GOOD, "--group", "g03", "--out", cut)
    assert status == 0, out
    text = cut.read_text()
    assert "spare_g03" not in text
    assert "COMPONENTS 27 ;" in text
    assert "( spare_g01_tielo_1 L )" in text
    status, out = coverage(cut, 6)
    assert status == 1
    assert "worst: 9.477 um (L1) from site (10.665, 1.485) of ROW_5, nearest group g02" in out
    assert last_line(out).startswith("check-spares: FAIL (a site 9.477 um")
    status, out = coverage(cut, 6, "--expect-groups", "3:3")
    assert status == 1 and "2 groups, outside the expected 3..3" in last_line(out)


def test_incomplete_mix_fails(tmp_path):
    path = variant(tmp_path, "    - spare_g02_xor2_1 XOR2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 18360 270 ) FS ;\n", "")
    path.write_text(path.read_text().replace("COMPONENTS 39 ;", "COMPONENTS 38 ;"))
    status, out = coverage(path, 6)
    assert status == 1
    assert "INCOMPLETE (short of xor2 0/1)" in out
    assert last_line(out) == "check-spares: FAIL (1 groups with an incomplete mix (g02))"
    # one dff alone is short too
    path = variant(tmp_path, "spare_g01_dff_2 ", "spare_g01_inv_3 ")
    status, out = coverage(path, 6)
    assert status == 1 and "short of dff 1/2" in out
    assert "master does not fit role: spare_g01_inv_3 is DFFHQNx1_ASAP7_75t_R" in out


@pytest.mark.parametrize("bad", ["spare_g3_nand2_1", "spare_g03_mux2_1", "spare_g03_nand2_0", "spare_g03_nand2"])
def test_unparsable_spare_name_fails(tmp_path, bad):
    path = variant(tmp_path, "spare_g03_nand2_1 NAND2", f"{bad} NAND2")
    status, out = coverage(path, 6)
    assert status == 1
    assert f"unparsed spare name: {bad}" in out
    assert "spare instance names do not parse" in last_line(out)


def test_no_spares_and_broken_def_fail(tmp_path):
    text = GOOD.read_text()
    path = tmp_path / "none.def"
    path.write_text(text.replace("spare_", "kept_"))
    status, out = coverage(path, 6)
    assert status == 1 and last_line(out).startswith("check-spares: FAIL (no spare instance")
    path.write_text(text.replace("COMPONENTS 39 ;", "COMPONENTS 40 ;"))
    status, out = coverage(path, 6)
    assert status == 1 and "unparsable input: COMPONENTS says 40" in last_line(out)
    path.write_text(text.replace("END COMPONENTS", ""))
    status, out = coverage(path, 6)
    assert status == 1 and "unparsable input" in last_line(out)
    path.write_text(text.replace("( 9720 540 ) N", "( 9720 5x40 ) N"))
    status, out = coverage(path, 6)
    assert status == 1 and "unparsable input" in last_line(out)


def test_map(tmp_path):
    out_file = tmp_path / "map.csv"
    status, out = run("map", "--def", GOOD, "--out", out_file)
    assert status == 0, out
    lines = out_file.read_text().splitlines()
    assert lines[0].startswith("# generated by `scripts/spare_report.py map --def ")
    assert lines[1] == "instance,master,group,role,index,x_um,y_um,orientation,status"
    assert len(lines) == 2 + 37
    assert lines[2] == "spare_g01_dff_1,DFFHQNx1_ASAP7_75t_R,g01,dff,1,1.080,0.000,N,PLACED"
    names = [line.split(",")[0] for line in lines[2:]]
    assert names[12:16] == ["spare_g02_dff_1", "spare_g02_dff_2", "spare_g02_inv_1", "spare_g02_inv_2"]
    assert names[-1] == "spare_g03_tielo_1"
    assert "spare_g03_xnor2_1,XNOR2xp5_ASAP7_75t_R,g03,xnor2,1,11.286,0.810,FS,PLACED" in lines


def brute(lines, centers):
    worst = -1
    for _, y2, x0, step, count in lines:
        for i in range(count):
            x = x0 + i * step
            worst = max(worst, min(abs(x - cx) + abs(y2 - cy) for cx, cy in centers))
    return worst


def test_analytic_equals_brute_force_on_the_case():
    design = sr.read_def(str(GOOD))
    macros, sites = sr.read_lefs([str(LEF)])
    boxes = sr.group_boxes(design.spares, macros, design.scale)
    centers = [(x0 + x1, y0 + y1) for x0, y0, x1, y1 in boxes.values()]
    lines = sr.site_lines(design.rows, sites, design.scale)
    assert sum(line[4] for line in lines) == 2640
    worst = sr.worst_distance(lines, centers)[0]
    assert worst == brute(lines, centers) == 2 * 5238
    for drop in range(len(centers)):
        rest = centers[:drop] + centers[drop + 1:]
        assert sr.worst_distance(lines, rest)[0] == brute(lines, rest)


def test_analytic_equals_brute_force_on_random_centers():
    design = sr.read_def(str(GOOD))
    _, sites = sr.read_lefs([str(LEF)])
    lines = sr.site_lines(design.rows, sites, design.scale)
    rng = random.Random(7)
    for trial in range(300):
        count = rng.randint(1, 9)
        # off-grid, tied and coincident centers, some outside the rows
        centers = [(rng.randint(-4000, 48000), rng.randint(-2000, 7000)) for _ in range(count)]
        if trial % 3 == 0:
            centers.append(centers[0])
            centers.append((centers[0][0], centers[0][1] + rng.randint(0, 300)))
        d2, x2, y2, _, _ = sr.worst_distance(lines, centers)
        assert d2 == brute(lines, centers)
        assert min(abs(x2 - cx) + abs(y2 - cy) for cx, cy in centers) == d2


def test_analytic_equals_brute_force_on_random_rows():
    # rows of other steps, column rows (DO 1 BY n) and odd origins
    rng = random.Random(11)
    for trial in range(60):
        rows = []
        for n in range(rng.randint(1, 5)):
            if rng.random() < 0.3:
                rows.append(sr.Row(f"R{n}", "s", rng.randint(0, 3000), rng.randint(0, 3000), "N",
                                   1, rng.randint(1, 20), 0, rng.choice([270, 300])))
            else:
                rows.append(sr.Row(f"R{n}", "s", rng.randint(0, 3000), rng.randint(0, 3000), "FS",
                                   rng.randint(1, 150), 1, rng.choice([54, 37, 100]), 0))
        lines = sr.site_lines(rows, {"s": (0.054, 0.27)}, 1000)
        centers = [(rng.randint(-2000, 20000), rng.randint(-2000, 8000)) for _ in range(rng.randint(1, 12))]
        assert sr.worst_distance(lines, centers)[0] == brute(lines, centers)


TIES = sr.tie_groups([("spare_g01_tielo_1", "spare_g01_tielo"), ("spare_g01_tiehi_1", "spare_g01_tiehi"),
                      ("spare_g02_tielo_1", "spare_g02_tielo"), ("u_core.stage$_DFF_P_", "core_d")])


def test_tie_nets_are_those_of_tie_cells():
    assert TIES == {"spare_g01_tielo": "01", "spare_g01_tiehi": "01", "spare_g02_tielo": "02"}


# group 01 with its ties, a NAND2 and a buffer, a flop of group 02 and a functional flop
DIRECTIONS = {
    "spare_g01_tielo_1": {"L": "OUTPUT"},
    "spare_g01_tiehi_1": {"H": "OUTPUT"},
    "spare_g01_nand2_1": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
    "spare_g01_buf_1": {"A": "INPUT", "Y": "OUTPUT"},
    "spare_g1_buf_1": {"A": "INPUT", "Y": "OUTPUT"},
    "spare_g02_tielo_1": {"L": "OUTPUT"},
    "spare_g02_dff_1": {"CLK": "INPUT", "D": "INPUT", "QN": "OUTPUT"},
}
PINS = {
    ("spare_g01_tielo_1", "L"): "spare_g01_tielo",
    ("spare_g01_tiehi_1", "H"): "spare_g01_tiehi",
    ("spare_g01_nand2_1", "A"): "spare_g01_tielo",
    ("spare_g01_nand2_1", "B"): "spare_g01_tiehi",
    ("spare_g01_buf_1", "A"): "spare_g01_tielo",
    ("spare_g1_buf_1", "A"): None,
    ("spare_g02_tielo_1", "L"): "spare_g02_tielo",
    ("spare_g02_dff_1", "CLK"): "spare_g02_tielo",
    ("spare_g02_dff_1", "D"): "spare_g02_tielo",
    ("u_core.stage$_DFF_P_", "D"): "core_d",
    ("u_core.stage$_DFF_P_", "QN"): "core_q",
}


def free_cells(changes):
    pins = {**PINS, **changes}
    connections = sr.Connections(pins, DIRECTIONS)
    return {name for name in [*DIRECTIONS, "u_core.stage$_DFF_P_"] if sr.spare_free(name, connections)}


EVERY_SPARE = {"spare_g01_tielo_1", "spare_g01_tiehi_1", "spare_g01_nand2_1", "spare_g01_buf_1",
               "spare_g02_tielo_1", "spare_g02_dff_1"}


# A spare in use leaves the tie that still holds one of its inputs in use as well.
@pytest.mark.parametrize("changes, used", [
    ({}, set()),
    ({("spare_g01_nand2_1", "B"): "core_d"}, {"spare_g01_nand2_1", "spare_g01_tielo_1"}),
    ({("spare_g01_nand2_1", "A"): None}, {"spare_g01_nand2_1", "spare_g01_tiehi_1"}),
    ({("spare_g01_buf_1", "Y"): "spare_out"}, set()),
    ({("spare_g01_buf_1", "Y"): "core_d"}, {"spare_g01_buf_1", "spare_g01_tielo_1"}),
    ({("spare_g01_buf_1", "Y"): "irq", ("PIN", "irq"): "irq"}, {"spare_g01_buf_1", "spare_g01_tielo_1"}),
    ({("u_core.stage$_DFF_P_", "D"): "spare_g01_tielo"}, {"spare_g01_tielo_1"}),
    ({("u_core.stage$_DFF_P_", "D"): "spare_g01_tiehi"}, {"spare_g01_tiehi_1"}),
    ({("spare_g01_tiehi_1", "H"): None}, {"spare_g01_nand2_1", "spare_g01_tielo_1"}),
    ({("spare_g02_dff_1", "D"): "spare_g01_tielo"}, {"spare_g02_dff_1", "spare_g01_tielo_1", "spare_g02_tielo_1"}),
    ({("PIN", "tie"): "spare_g02_tielo"}, {"spare_g02_tielo_1"}),
])
def test_spare_free_reads_every_pin(monkeypatch, changes, used):
    monkeypatch.delenv("SPARE_RULE", raising=False)
    assert free_cells(changes) == EVERY_SPARE - used


def test_rule_by_name(monkeypatch):
    monkeypatch.setenv("SPARE_RULE", "name")
    assert free_cells({("spare_g01_nand2_1", "B"): "core_d"}) == EVERY_SPARE | {"spare_g1_buf_1"}
    monkeypatch.setenv("SPARE_RULE", "inputs")
    with pytest.raises(sr.DefError):
        free_cells({})


# eco_13.def holds the cells of good.def with every spare input on its group's tie
# nets. eco_14.def is the same placement after a metal-only change: spare_g01_dff_1
# clocked from clk and fed from core_in, spare_g03_nand2_1 on core_q and core_in
# driving spare_g03_inv_1 through the new net eco_n1, and four nets routed anew.
BEFORE = CASE / "eco_13.def"
AFTER = CASE / "eco_14.def"


def changes(tmp_path, after=AFTER):
    out_file = tmp_path / "changes.csv"
    status, out = run("changes", "--before", BEFORE, "--after", after, "--out", out_file)
    return status, out, out_file


def test_changes_list_every_pin_and_count_the_routing(tmp_path):
    status, out, out_file = changes(tmp_path)
    assert status == 0, out
    lines = out_file.read_text().splitlines()
    assert lines[0].startswith("# generated by `scripts/spare_report.py changes --before ")
    assert lines[1:] == [
        "instance,pin,net_before,net_after",
        "spare_g01_dff_1,CLK,spare_g01_tielo,clk",
        "spare_g01_dff_1,D,spare_g01_tielo,core_in",
        "spare_g03_inv_1,A,spare_g03_tielo,eco_n1",
        "spare_g03_nand2_1,A,spare_g03_tielo,core_q",
        "spare_g03_nand2_1,B,spare_g03_tielo,core_in",
        "spare_g03_nand2_1,Y,,eco_n1",
    ]
    assert "routing: 4 of 9 nets differ, 1 nets added, 0 removed, 0 special nets differ" in out
    assert last_line(out).startswith("eco-changes: PASS (6 pins changed on 3 instances, 3 of them spare cells; "
                                     "4 nets routed differently, 1 added, 0 removed; 39 components, none added")


def test_no_change_between_a_def_and_itself(tmp_path):
    out_file = tmp_path / "changes.csv"
    status, out = run("changes", "--before", BEFORE, "--after", BEFORE, "--out", out_file)
    assert status == 0, out
    assert out_file.read_text().splitlines()[1:] == ["instance,pin,net_before,net_after"]
    assert "routing: 0 of 9 nets differ" in out


@pytest.mark.parametrize("old, new, message", [
    ("spare_g02_buf_1 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 19602 0 ) N",
     "spare_g02_buf_1 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 19656 0 ) N",
     "1 moved (first spare_g02_buf_1 from (19602, 0) to (19656, 0))"),
    ("spare_g02_buf_1 BUFx2_ASAP7_75t_R", "spare_g02_buf_1 BUFx4_ASAP7_75t_R",
     "1 changed master (first spare_g02_buf_1 BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R)"),
    ("PLACED ( 19602 0 ) N", "PLACED ( 19602 0 ) FN", "1 re-oriented (first spare_g02_buf_1 N to FN)"),
    ("COMPONENTS 39 ;\n", "COMPONENTS 40 ;\n    - eco_buf BUFx2_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;\n",
     "1 added (first eco_buf)"),
    ("COMPONENTS 39 ;\n    - u_core\\[0\\].stage\\[1\\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;\n",
     "COMPONENTS 38 ;\n", "1 removed (first u_core\\[0\\].stage\\[1\\]$_DFF_P_)"),
])
def test_changes_fail_unless_metal_only(tmp_path, old, new, message):
    text = AFTER.read_text()
    assert text.count(old) == 1
    after = tmp_path / "after.def"
    after.write_text(text.replace(old, new))
    status, out, out_file = changes(tmp_path, after)
    assert status == 1
    assert last_line(out).startswith("eco-changes: FAIL (not a metal-only change: ")
    assert message in last_line(out)
    assert not out_file.exists()


def test_changes_fail_on_a_broken_def(tmp_path):
    after = tmp_path / "after.def"
    after.write_text(AFTER.read_text().replace("END NETS\n", ""))
    status, out, out_file = changes(tmp_path, after)
    assert status == 1 and last_line(out).startswith("eco-changes: FAIL (unparsable input: ")
    after.write_text(AFTER.read_text().replace("( spare_g02_inv_2 A )", "( spare_g02_inv_2 A ) ( spare_g03_inv_1 A )"))
    status, out, out_file = changes(tmp_path, after)
    assert status == 1 and "pin spare_g03_inv_1 A is on eco_n1 and spare_g02_tielo" in last_line(out)


def without_nets(tmp_path):
    text = AFTER.read_text()
    path = tmp_path / "without_nets.def"
    path.write_text(text[:text.index("NETS 10 ;")] + "END DESIGN\n")
    return path


def test_use_map(tmp_path):
    out_file = tmp_path / "use.csv"
    status, out = run("use", "--def", AFTER, "--lef", LEF, "--out", out_file)
    assert status == 0, out
    assert last_line(out).startswith("spare-use: 37 spares, 3 in use in 2 groups (g01, g03), written to ")
    lines = out_file.read_text().splitlines()
    assert lines[1] == "instance,master,group,role,index,x_um,y_um,orientation,status,use"
    assert len(lines) == 2 + 37
    assert lines[2] == "spare_g01_dff_1,DFFHQNx1_ASAP7_75t_R,g01,dff,1,1.080,0.000,N,PLACED,CLK=clk D=core_in QN=open"
    assert lines[3] == "spare_g01_dff_2,DFFHQNx1_ASAP7_75t_R,g01,dff,2,2.160,0.000,N,PLACED,free"
    used = [line for line in lines[2:] if not line.endswith(",free")]
    assert used[1:] == ["spare_g03_inv_1,INVx1_ASAP7_75t_R,g03,inv,1,11.880,0.540,N,PLACED,A=eco_n1 Y=open",
                        "spare_g03_nand2_1,NAND2xp5_ASAP7_75t_R,g03,nand2,1,9.720,0.810,FS,PLACED,A=core_q B=core_in Y=eco_n1"]
    status, out = run("use", "--def", BEFORE, "--lef", LEF, "--out", out_file)
    assert status == 0 and "37 spares, 0 in use in 0 groups" in last_line(out)


def test_use_map_fails_without_pins_or_nets(tmp_path):
    lef = tmp_path / "sizes.lef"
    lef.write_text(re.sub(r"  PIN \w+\n.*?  END \w+\n", "", LEF.read_text(), flags=re.S))
    assert "PIN" not in lef.read_text()
    status, out = run("use", "--def", AFTER, "--lef", lef, "--out", tmp_path / "use.csv")
    assert status == 1 and "no LEF pins for DFFHQNx1_ASAP7_75t_R (spare_g01_dff_1)" in last_line(out)
    status, out = run("use", "--def", without_nets(tmp_path), "--lef", LEF, "--out", tmp_path / "use.csv")
    assert status == 1 and "no NETS section" in last_line(out)


def free_coverage(def_file, limit=6):
    return run("coverage", "--free", "--def", def_file, "--lef", LEF, "--limit", limit)


def test_free_coverage_leaves_out_spares_in_use():
    status, out = free_coverage(AFTER)
    assert status == 0, out
    assert "spares: 34 free cells in 3 groups, from " in out and ", 3 in use" in out
    assert "in use: spare_g03_nand2_1 A=core_q B=core_in Y=eco_n1" in out
    assert "SHORT (short of dff 1/2)" in out
    assert last_line(out).startswith("check-free-spares: PASS (every one of 2640 sites within 5.238 um (L1)")
    assert last_line(out).endswith("3 groups of 34 free cells, 1 with a complete mix; 3 spare cells in use)")
    status, out = free_coverage(BEFORE)
    assert status == 0 and last_line(out).endswith("3 groups of 37 free cells, 3 with a complete mix; 0 spare cells in use)")


def test_free_coverage_fails_once_a_group_is_used_up(tmp_path):
    # without their tie cells no cell of g03 is free, so the group is gone
    path = tmp_path / "used_up.def"
    path.write_text(AFTER.read_text().replace("( spare_g03_tielo_1 L ) ", "").replace("( spare_g03_tiehi_1 H ) ", ""))
    status, out = free_coverage(path)
    assert status == 1
    assert "worst: 9.477 um (L1) from site (10.665, 1.485) of ROW_5, nearest group g02" in out
    assert last_line(out).startswith("check-free-spares: FAIL (a site 9.477 um from the nearest group, over 6 um")
    status, out = free_coverage(without_nets(tmp_path))
    assert status == 1 and last_line(out).startswith("check-free-spares: FAIL (unparsable input: no NETS section")


CONSTANTS = ROOT / "tests" / "cases" / "spare_constants.py"


def constants(tmp_path, *extra):
    out_file = tmp_path / "constants.def"
    result = subprocess.run([sys.executable, str(CONSTANTS), "--def", str(BEFORE), "--lef", str(LEF),
                             "--group", "g03", "--out", str(out_file), *extra], capture_output=True, text=True)
    return result.returncode, result.stdout, out_file


def test_a_functional_pin_on_a_tie_net_puts_the_tie_in_use(tmp_path):
    status, out, out_file = constants(tmp_path)
    assert status == 0, out
    assert "u_core\\[0\\].stage\\[1\\]$_DFF_P_ D from core_in to spare_g03_tielo" in out
    status, out = free_coverage(out_file)
    assert status == 0, out
    assert "in use: spare_g03_tielo_1 L=spare_g03_tielo" in out
    assert "SHORT (short of tielo 0/1)" in out
    assert last_line(out).endswith("3 groups of 36 free cells, 2 with a complete mix; 1 spare cells in use)")


def test_constants_need_a_functional_pin_for_every_output(tmp_path):
    status, out, out_file = constants(tmp_path, "--outputs")
    assert status == 1
    assert last_line(out) == "spare-constants: FAIL (11 functional input pins wanted, 1 found)"
    assert not out_file.exists()
