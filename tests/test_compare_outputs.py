"""The build-output comparison: dates are left out, and any other change fails"""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "compare_outputs.py"


def record(kind, payload=b""):
    return (len(payload) + 4).to_bytes(2, "big") + kind + payload


def gds(dates=1, x=100):
    """A one-structure GDS with one boundary; dates and one coordinate vary"""
    stamp = b"".join(value.to_bytes(2, "big") for value in (2026, 12, 25, 10, dates, 0) * 2)
    points = b"".join(value.to_bytes(4, "big", signed=True) for value in (0, 0, x, 0, x, 50, 0, 50, 0, 0))
    return b"".join([
        record(b"\x00\x02", (600).to_bytes(2, "big")),
        record(b"\x01\x02", stamp),
        record(b"\x02\x06", b"LIB\0"),
        record(b"\x05\x02", stamp),
        record(b"\x06\x06", b"TOP\0"),
        record(b"\x08\x00"),
        record(b"\x0d\x02", (1).to_bytes(2, "big")),
        record(b"\x10\x03", points),
        record(b"\x11\x00"),
        record(b"\x07\x00"),
        record(b"\x04\x00"),
    ])


def spef(date, resistance):
    return f'*SPEF "IEEE 1481-1998"\n*DATE "{date}"\n*D_NET n1 0.5\n*RES\n1 a b {resistance}\n*END\n'


def compare(tmp_path, first_files, second_files):
    for side, files in (("first", first_files), ("second", second_files)):
        (tmp_path / side).mkdir()
        for name, data in files.items():
            path = tmp_path / side / name
            path.write_bytes(data if isinstance(data, bytes) else data.encode())
    names = sorted(set(first_files) | set(second_files))
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "first"), str(tmp_path / "second"), *names],
                          capture_output=True, text=True)


def test_dates_are_left_out(tmp_path):
    result = compare(tmp_path, {"a.gds": gds(dates=1), "a.spef": spef("Thursday", 1.5), "a.lib": "x"},
                     {"a.gds": gds(dates=2), "a.spef": spef("Friday", 1.5), "a.lib": "x"})
    assert result.returncode == 0, result.stdout
    assert "3 of 3 files equal" in result.stdout


def test_a_moved_shape_fails(tmp_path):
    result = compare(tmp_path, {"a.gds": gds(x=100)}, {"a.gds": gds(x=101)})
    assert result.returncode == 1
    assert "DIFFERENT" in result.stdout


def test_a_changed_parasitic_fails(tmp_path):
    result = compare(tmp_path, {"a.spef": spef("Friday", 1.5)}, {"a.spef": spef("Friday", 1.6)})
    assert result.returncode == 1


def test_a_changed_byte_fails(tmp_path):
    result = compare(tmp_path, {"a.odb": b"\x00\x01"}, {"a.odb": b"\x00\x02"})
    assert result.returncode == 1


def test_a_missing_file_fails(tmp_path):
    result = compare(tmp_path, {"a.lib": "x", "b.lib": "y"}, {"a.lib": "x"})
    assert result.returncode == 1
    assert "MISSING" in result.stdout


def test_a_broken_gds_fails(tmp_path):
    result = compare(tmp_path, {"a.gds": gds()}, {"a.gds": gds()[:-3]})
    assert result.returncode == 1
    assert "UNREADABLE" in result.stdout
