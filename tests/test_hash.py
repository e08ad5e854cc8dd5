"""The RTL's keyed index hash against model/iommu_hash.py.

Run `python3 tests/test_hash.py` to write tests/cases/hash_vectors.txt again.
"""

import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VECTORS = ROOT / "tests" / "cases" / "hash_vectors.txt"
sys.path.insert(0, str(ROOT / "model"))

import iommu_hash  # noqa: E402

HEADER = ("# Written by tests/test_hash.py (python3 tests/test_hash.py): "
          "way context vpn key bank row, in hex\n")

HARNESS = r"""
module hash_vectors_tb;
  logic [15:0] ctx;
  logic [35:0] vpn;
  logic [63:0] key;
  logic [3:0][8:0] index;
  string path;
  string line;
  int fd;
  int way;
  int bank;
  int row;
  int count;
  int errors;

  for (genvar w = 0; w < 4; w++) begin : g_way
    iommu_hash #(.WAY(w)) u_hash (.ctx(ctx), .vpn(vpn), .key(key), .index(index[w]));
  end

  initial begin
    void'($value$plusargs("vectors=%s", path));
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    count = 0;
    errors = 0;
    while ($fgets(line, fd) != 0) begin
      if (line[0] != "#" && $sscanf(line, "%h %h %h %h %h %h", way, ctx, vpn, key, bank, row) == 6) begin
        #1;
        count = count + 1;
        if (index[way] !== {bank[0], row[7:0]}) begin
          errors = errors + 1;
          $display("MISMATCH way %0d ctx %h vpn %h key %h: rtl %h model %h", way, ctx, vpn, key,
                   index[way], {bank[0], row[7:0]});
        end
      end
    end
    $display("VECTORS %0d ERRORS %0d", count, errors);
    $finish;
  end
endmodule
"""


def make_vectors():
    rng = random.Random(2048)
    cases = [(0, 0, 0), ((1 << 16) - 1, (1 << 36) - 1, (1 << 64) - 1)]
    for bit in range(0, 52, 7):
        value = 1 << bit
        cases.append((value >> 36, value & ((1 << 36) - 1), 0))
    for bit in range(52, 64, 3):
        cases.append((0, 0, 1 << bit))
    while len(cases) < 40:
        cases.append((rng.getrandbits(16), rng.getrandbits(36), rng.getrandbits(64)))
    lines = [HEADER]
    for context, vpn, key in cases:
        for way in range(4):
            bank, row = iommu_hash.index(context, vpn, key, way)
            lines.append(f"{way} {context:04x} {vpn:09x} {key:016x} {bank:x} {row:02x}\n")
    return "".join(lines)


def test_vectors_match_model():
    assert VECTORS.read_text() == make_vectors()


def test_rtl_matches_vectors(tmp_path):
    verilator = shutil.which("verilator")
    assert verilator, "verilator is not on PATH"
    harness = tmp_path / "hash_vectors_tb.sv"
    harness.write_text(HARNESS)
    build = subprocess.run(
        [verilator, "--binary", "-Wno-fatal", "--top-module", "hash_vectors_tb",
         "-Mdir", str(tmp_path / "obj"), "-o", "hash_vectors_tb",
         str(ROOT / "rtl" / "iommu_hash.sv"), str(harness)],
        capture_output=True, text=True)
    assert build.returncode == 0, build.stdout + build.stderr
    run = subprocess.run([str(tmp_path / "obj" / "hash_vectors_tb"), f"+vectors={VECTORS}"],
                         capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr
    expected = sum(1 for line in VECTORS.read_text().splitlines() if not line.startswith("#"))
    assert f"VECTORS {expected} ERRORS 0" in run.stdout, run.stdout


if __name__ == "__main__":
    VECTORS.write_text(make_vectors())
