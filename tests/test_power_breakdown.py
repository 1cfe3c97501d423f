import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "power_breakdown.py"
CASE = ROOT / "tests" / "cases" / "power_breakdown"

sys.path.insert(0, str(ROOT / "scripts"))

import power_breakdown as pb  # noqa: E402


def run(table="instances.tsv", *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(CASE / "tiny.def"), "--lef", str(CASE / "cells.lef"),
                             "--table", str(table if isinstance(table, pathlib.Path) else CASE / table),
                             "--report", str(CASE / "report.json"), "--run", "tiny case", *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def row(out, title, label):
    section = out.split(title, 1)[1]
    line = next(line for line in section.splitlines() if line.startswith(label + "  "))
    return re.split(r"\s{2,}", line.strip())[1:]


def variant(tmp_path, old, new):
    text = (CASE / "instances.tsv").read_text()
    assert text.count(old) == 1
    path = tmp_path / "instances.tsv"
    path.write_text(text.replace(old, new))
    return path


# tiny.def: core_clk drives the phase register, the divider and the SRAM through one
# buffer. The divider's QN goes through _200_ to A1 of cfg_clock.select, whose output
# clocks registers.ctrl_reg. lane_clk0 reaches lanes[0].writer.data_reg through an ICG
# whose enable comes from _300_. In mW, with 3 added for the SRAM:
#   core_clk  buffer 0.301, phase 0.452, _100_ 0.091, divider 0.222, _400_ 0.051, SRAM 5.600 = 6.717
#   cfg_clk   _200_ 0.031, mux 0.151, ctrl_reg 0.102 = 0.284
#   lane_clk0 ICG 0.121, data_reg 0.162, _300_ 0.016 = 0.299
#   none      cfg_clock.invert (mux select only) 0.001, _500_ (port only) 0.051, tie 0.001, spare 0.001 = 0.054
def test_good_case_matches_hand_sums():
    status, out = run("instances.tsv", "--macro-mw", "fakeram7_tiny=3")
    assert status == 0, out
    assert out.splitlines()[0] == "Power breakdown of tiny case"
    assert row(out, "by clock domain", "core_clk")[:6] == ["6", "2.750", "0.460", "0.507", "3.000", "6.717"]
    assert row(out, "by clock domain", "cfg_clk")[5] == "0.284"
    assert row(out, "by clock domain", "lane_clk0")[5] == "0.299"
    assert row(out, "by clock domain", "none")[:6] == ["4", "0.010", "0.040", "0.004", "0.000", "0.054"]
    assert row(out, "by kind", "clock network")[:6] == ["4", "0.200", "0.400", "0.004", "0.000", "0.604"]
    assert row(out, "by kind", "sequential")[5] == "0.938"
    assert row(out, "by kind", "combinational")[5] == "0.212"
    assert row(out, "by kind", "macro")[5] == "5.600"
    assert row(out, "by unit", "clock network")[0] == "4"
    assert row(out, "by unit", "SRAM")[4:6] == ["3.000", "5.600"]
    assert out.strip().splitlines()[-1].startswith("power-breakdown: PASS, every table adds up to 7.354 mW")


def test_domains_of_single_cells():
    found = pb.breakdown(str(CASE / "tiny.def"), [str(CASE / "cells.lef")], str(CASE / "instances.tsv"), {"fakeram7_tiny": 3.0})
    domain, kind = found["domain"], found["kind"]
    assert domain["cfg_divider.divided_reg"] == "core_clk" and kind["cfg_divider.divided_reg"] == "sequential"
    assert domain["_200_"] == "cfg_clk" and kind["_200_"] == "clock network"
    assert domain["lanes\\[0\\].writer.gate"] == "lane_clk0" and kind["lanes\\[0\\].writer.gate"] == "clock network"
    assert domain["_300_"] == "lane_clk0"
    assert domain["_400_"] == "core_clk"
    assert domain["cfg_clock.invert"] == "none"
    assert domain["_500_"] == "none"


def test_drifted_table_is_refused():
    status, out = run("drifted.tsv", "--macro-mw", "fakeram7_tiny=3")
    assert status == 1
    assert out.strip().splitlines()[-1].startswith("power-breakdown: FAIL, not within 0.1% of")
    assert "total 7.4540 mW against 7.3540 mW" in out


def test_macro_power_left_out_is_refused():
    status, out = run("instances.tsv")
    assert status == 1
    assert "total 4.3540 mW against 7.3540 mW" in out


def test_unreadable_line_is_refused(tmp_path):
    status, out = run(variant(tmp_path, "_400_\tINVx1_ASAP7_75t_R\t2e-05", "_400_\tINVx1_ASAP7_75t_R\t2e-O5"),
                      "--macro-mw", "fakeram7_tiny=3")
    assert status == 1
    assert out.startswith("power-breakdown: FAIL, line 14 of ")


def test_instance_missing_from_def_is_refused(tmp_path):
    status, out = run(variant(tmp_path, "_600_\t", "_601_\t"), "--macro-mw", "fakeram7_tiny=3")
    assert status == 1
    assert "FAIL, _601_ (TIELOx1_ASAP7_75t_R)" in out
