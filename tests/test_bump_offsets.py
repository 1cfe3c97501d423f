import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "bump_offsets.py"
CASE = ROOT / "tests" / "cases" / "bumps"


def run(def_file, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_file), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def offset_row(text, label):
    for line in text.splitlines():
        if line.startswith(label + " "):
            return line.split()[1:5]
    raise AssertionError("no row %s in\n%s" % (label, text))


# good.def: a die of 64.8 by 86.4 um, VSS straps at x 5.16, 26.76 and 48.36 and
# VDD straps at 8.76, 30.36 and 51.96, all from y 2.151 to 84.249.
# At offset (6.96, 30.24) the rows are at y 30.24 and 73.44 and the sites at x
# 6.96, 28.56 and 50.16, each 1.8 um from a strap of its rail: 3 bumps a rail.
# At (0, 0) only the row at 43.2 feeds a strap over 12 um (the row at 0 starts
# below the straps, the row at 86.4 ends above them). Its sites at 0 (VSS), 21.6
# (VDD) and 43.2 (VSS) reach 5.16, 30.36 and 48.36, and the VDD site at 64.8 is
# 12.84 um from 51.96: 1 VDD and 2 VSS.
def test_counts_at_hand_computed_offsets():
    status, out = run(CASE / "good.def", "--reference-offset", "6.96,30.24", "--sources-at", "0,0")
    assert status == 0, out
    assert offset_row(out, "reference") == ["6.96", "30.24", "3", "3"]
    assert offset_row(out, "sources") == ["0.0", "0.0", "1", "2"]


# At (19.56, 30.24) the VDD sites at 19.56 (row 30.24) and 41.16 (row 73.44) lie
# 10.8 um from two VDD straps each and feed the western one. The VSS site at 62.76
# on row 73.44 is 14.4 um from 48.36 and does not land.
def test_sources_take_the_western_strap_on_a_tie(tmp_path):
    sources = tmp_path / "sources.txt"
    status, out = run(CASE / "good.def", "--sources-at", "19.56,30.24", "--sources", sources)
    assert status == 0, out
    assert sources.read_text() == (
        'sources.VDD = [\n'
        '  ["M9", 8.76, 24.24], ["M9", 8.76, 30.24], ["M9", 8.76, 36.24], ["M9", 51.96, 24.24],\n'
        '  ["M9", 51.96, 30.24], ["M9", 51.96, 36.24], ["M9", 30.36, 67.44], ["M9", 30.36, 73.44],\n'
        '  ["M9", 30.36, 79.44],\n'
        ']\n'
        'sources.VSS = [\n'
        '  ["M9", 48.36, 24.24], ["M9", 48.36, 30.24], ["M9", 48.36, 36.24], ["M9", 26.76, 67.44],\n'
        '  ["M9", 26.76, 73.44], ["M9", 26.76, 79.44],\n'
        ']\n')


def test_fails_without_straps_or_on_an_unread_line():
    for name, reason in (("no_straps", "no M9 wires of VDD"), ("unparsed", "unparsed special wiring at ")):
        status, out = run(CASE / (name + ".def"))
        lines = out.splitlines()
        assert status == 1, out
        assert len(lines) == 1 and lines[0].startswith("bump-offsets: FAIL (") and reason in lines[0], out
