import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "register_activity.py"
CASE = ROOT / "tests" / "cases" / "activity"
NETLIST = CASE / "tiny.v"
WAVES = CASE / "tiny.vcd"

# tiny.v on tiny.vcd: clk rises at 5, 15 ... 55 ns and falls at 10 ... 60 ns.
# b is behind clockgate$_1, whose enable is the register enable; slot.word is behind
# the instantiated gate slot.gate (load or scan_en); c has an enable held in logic;
# d runs on the falling edge through an inverter; r is cleared at 2 ns, off the clock;
# a[1] is x until the first edge.


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


def table(*extra, waves=WAVES):
    code, out, err = run("table", NETLIST, waves, *extra)
    assert code == 0, err
    rows = {}
    for line in out.splitlines():
        cells = re.split(r"\s{2,}", line.strip())
        if len(cells) in (6, 9):
            rows[tuple(cells[:2]) if len(cells) == 6 else cells[0]] = cells
    return out, rows


def test_whole_run():
    out, rows = table()
    assert "clk: 6 edges" in out
    assert "clk (falling): 6 edges" in out
    assert rows["b"][1:] == ["2", "clk", "synthesis gate", "1", "50.00", "33.33", "50.00", "0.00"]
    assert rows["slot.word"][1:] == ["2", "clk", "RTL gate", "1", "50.00", "25.00", "50.00", "0.00"]
    assert rows["a"][1:] == ["2", "clk", "none", "-", "-", "66.67", "100.00", "8.33"]
    assert rows["c"][3] == "none (mux)"
    assert rows["d"][2] == "clk (falling)"
    assert rows["lane[*].q"][1:] == ["2", "clk", "none", "-", "-", "25.00", "33.33", "0.00"]
    assert rows[("clk", "none")][2:] == ["6", "-", "38.89", "2.78"]
    assert rows[("all", "all")][2:] == ["12", "50.00", "33.33", "1.39"]
    assert "not counted: 1" in out


def test_window():
    out, rows = table("--from-ns", 20, "--to-ns", 50)
    assert "clk: 3 edges" in out
    assert rows["b"][5:] == ["33.33", "16.67", "33.33", "0.00"]
    assert rows["slot.word"][5:] == ["33.33", "16.67", "33.33", "0.00"]
    assert rows["a"][8] == "0.00"
    assert rows["a"][6] == "83.33"
    assert rows["d"][6] == "66.67"
    assert "not counted" not in out


def test_rows_sorted_by_bits():
    out, rows = table()
    bits = [int(cells[1]) for key, cells in rows.items() if isinstance(key, str) and cells[1].isdigit()]
    assert bits == sorted(bits, reverse=True)


def test_domain_labels():
    out, rows = table("--domain", "core=clk")
    assert rows["b"][2] == "core"
    assert rows["d"][2] == "core (falling)"


def test_dump_list(tmp_path):
    path = tmp_path / "nets.svh"
    code, out, err = run("nets", NETLIST, "--scope", "tb.dut", "-o", path)
    assert code == 0, err
    text = path.read_text()
    for net in ("_a0_", "_b1_", "_en_", "_w1_", "clk", "load", "scan_en", "q"):
        assert f"tb.dut.{net}," in text or f"tb.dut.{net});" in text
    assert "q[0]" not in text


def test_refuses_missing_register():
    code, out, err = run("table", NETLIST, CASE / "tiny_missing.vcd")
    assert code != 0
    assert "c$_DFFE_PP_" in err


@pytest.mark.parametrize("window", [(20, 70), (-5, 20), (40, 30)])
def test_refuses_window_outside_run(window):
    code, out, err = run("table", NETLIST, WAVES, "--from-ns", window[0], "--to-ns", window[1])
    assert code != 0
    assert "outside the run" in err


def test_refuses_half_window():
    code, out, err = run("table", NETLIST, WAVES, "--from-ns", 20)
    assert code != 0


@pytest.mark.parametrize("old, new", [
    ("$enddefinitions $end", ""),
    ("#25\n", "#25\n?junk\n"),
    ("$timescale 1 ns $end", "$timescale one ns $end"),
    ("#40\n", "#forty\n"),
])
def test_refuses_bad_waves(tmp_path, old, new):
    text = WAVES.read_text()
    assert old in text
    path = tmp_path / "bad.vcd"
    path.write_text(text.replace(old, new, 1))
    code, out, err = run("table", NETLIST, path)
    assert code != 0
    assert err.startswith("register_activity: ")


@pytest.mark.parametrize("old, new", [
    ("    .D(_n0_)\n  );", "    .D(_n0_)\n  )"),
    ("endmodule", ""),
    ("    .QN(_c_),\n", ""),
    ("    .CLK(_nclk_),\n", "    .CLK(1'b0),\n"),
])
def test_refuses_bad_netlist(tmp_path, old, new):
    text = NETLIST.read_text()
    assert old in text
    path = tmp_path / "bad.v"
    path.write_text(text.replace(old, new, 1))
    code, out, err = run("table", path, WAVES)
    assert code != 0
    assert err.startswith("register_activity: ")
