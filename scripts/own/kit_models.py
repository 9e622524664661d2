"""Kit cell and SRAM simulation models for Icarus."""
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_MODELS = [KIT / "sky130_fd_sc_hd/verilog/primitives.v", KIT / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

# Flops and latches take UNIT_DELAY and buffers take none, so one unit of clock-to-output
# keeps zero-delay clock trees from racing the data
DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]


def model_files(scratch):
    """Returns the model files in compile order, with a timescale for the kit's models first."""
    scratch.mkdir(parents=True, exist_ok=True)
    timescale = scratch / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    files = [timescale]
    for path in CELL_MODELS:
        if not path.is_file():
            sys.exit(f"FAIL: kit model {path} is missing")
        files.append(path)

    # Icarus binds names in source order, and the SRAM models print their memory before they
    # declare it, so we move the declaration above the first process in a scratch copy
    declaration = re.compile(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\s*$", re.M)
    for name in SRAMS:
        source = KIT / "sky130_sram_macros/verilog" / f"{name}.v"
        try:
            text = source.read_text()
        except OSError as error:
            sys.exit(f"FAIL: kit model {source} is missing: {error}")
        found = declaration.search(text)
        first_process = text.find("  always @")
        if not found or first_process < 0:
            sys.exit(f"FAIL: {source} no longer has the layout that the copy step expects")
        text = declaration.sub("", text)
        text = text[:first_process] + found.group(0).strip() + "\n" + text[first_process:]
        copy = scratch / f"{name}.v"
        copy.write_text(text)
        files.append(copy)
    return files
