#!/usr/bin/env python3
"""Short four-state Icarus run of the top RTL after both resets."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402

BENCH = Path(__file__).resolve().parent / "four_state_reset_tb.sv"


def fail(message):
    sys.exit(f"FAIL: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", nargs="?", type=Path, default=Path("rtl"), help="folder of the RTL (*.sv)")
    parser.add_argument("--work", type=Path, default=Path("/var/cache/thornaby-dtwa/own/four_state_reset"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    sources = sorted(args.rtl.glob("*.sv"))
    if not any(path.name == "dtwa.sv" for path in sources):
        fail(f"no dtwa.sv in {args.rtl}")

    # Compile, reporting each construct that Icarus rejects by file and line
    binary = args.work / "four_state_reset.vvp"
    command = ["iverilog", "-g2012", *kit_models.DEFINES, "-s", "four_state_reset_tb", "-o", str(binary),
               *map(str, kit_models.model_files(args.work / "models")), *map(str, sources), str(BENCH)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out")
    (args.work / "compile.log").write_text(result.stdout)
    if result.returncode != 0:
        rejected = sorted({line for line in result.stdout.splitlines() if re.search(r": (error|syntax error)", line)})
        fail("Icarus rejects the RTL\n  " + "\n  ".join(rejected or result.stdout.splitlines()[-10:]))

    # Simulate
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    (args.work / "simulate.log").write_text(result.stdout)
    found = [line for line in result.stdout.splitlines() if line.startswith("X_FOUND")]
    for line in found:
        print(line)
    summary = re.search(r"^FOUR_STATE errors (\d+) beats (\d+) ring_words (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not summary:
        fail(f"simulation ended without a result (status {result.returncode}), see {args.work / 'simulate.log'}")
    errors, beats, ring_words = map(int, summary.groups())
    print(f"after reset: {errors} unknown values, {beats} egress beats, {ring_words} ring words seen")
    if errors:
        fail(f"{errors} unknown control or data values after reset")

    # A run that never reached a full tile or a ring response has not checked the data
    if beats != 512:
        fail(f"egress sent {beats} beats of the tile instead of 512, so egress_data was not fully checked")
    if ring_words == 0:
        fail("no ring response came back, so ring_out_data was not checked")
    print("PASS: no unknown control output after both resets, and known egress and ring data")


if __name__ == "__main__":
    main()
