#!/usr/bin/env python3
"""Write the long-life run-time platform and its constraint fragment.

usage: make_platform.py KIT_PLATFORM OUTPUT_DIR SDC_FRAGMENT
"""

import pathlib
import os
import re
import shutil
import sys

DATA_SLEW_NS = 0.9
CLOCK_SLEW_NS = 0.5

# twice the minimum width and spacing of Metal4 and Metal5
TRUNK_RULE = """
NONDEFAULTRULE CLOCK_TRUNK
  LAYER Metal4
    WIDTH 0.40 ;
    SPACING 0.42 ;
  END Metal4
  LAYER Metal5
    WIDTH 0.40 ;
    SPACING 0.42 ;
  END Metal5
END CLOCK_TRUNK
"""

# the cells sit on a 0.48 um site and 3.78 um rows, so every routing layer
# gets tracks on that grid whatever its preferred direction
TRACKS = """make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
"""

ROUTING = """set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.15
}

# clock nets above the leaf level stay on the trunk layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \\
  -clock Metal4-Metal5
"""

# The kit's setRC.tcl gives TopMetal1 no resistance or capacitance, so the
# estimates on global routes took nets across the lanes on TopMetal1 as
# free: in run T14 such nets of 0.3 pF, driven by flops, passed the route
# repair and reached 1.13 ns of slew after extraction. The resistance is
# the LEF's 0.021 ohm per square at the 1.64 um width; the capacitance is
# what T14's extraction gave wc_data[37] for its 1,021 um of TopMetal1.
TOPMETAL1_RC = """
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.7E-04
"""

FRAGMENT = """# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ageing over 15 years of continuous duty
set_timing_derate -late 1.11 -cell_delay
set_timing_derate -early 0.92 -clock -cell_delay
set_timing_derate -late 1.14 -clock -cell_delay

# transition limits
set_max_transition {data} [current_design]
set_max_transition -clock_path {clock} [all_clocks]
"""


def cap_transitions(text):
    """Limit every max_transition to the data limit, and those of clock pins
    to the clock limit, inserting one where a clock pin has none."""
    lines = text.split("\n")
    out = []
    depth = 0
    block = None

    def flush(block_lines):
        is_clock = any(re.match(r'\s*clock\s*:\s*"?true"?\s*;', line)
                       for line in block_lines)
        limit = CLOCK_SLEW_NS if is_clock else DATA_SLEW_NS
        found = False
        result = []
        for line in block_lines:
            match = re.match(r'(\s*max_transition\s*:\s*)"?([0-9.eE+-]+)"?(\s*;.*)', line)
            if match and depth_of(line, block_lines) == 1:
                value = min(float(match.group(2)), limit)
                line = f"{match.group(1)}{value:g}{match.group(3)}"
                found = True
            result.append(line)
        if is_clock and not found:
            indent = re.match(r"(\s*)", block_lines[1]).group(1)
            result.insert(1, f"{indent}max_transition : {limit:g};")
        return result

    def depth_of(line, block_lines):
        # depth of a line inside its pin or bus block, 1 being the block itself
        level = 0
        for other in block_lines:
            if other is line:
                return level
            level += other.count("{") - other.count("}")
        return level

    for line in lines:
        opens = line.count("{")
        closes = line.count("}")
        if block is None and re.match(r"\s*(pin|bus)\s*\(", line) and opens:
            block = [line]
            start_depth = depth
            depth += opens - closes
            continue
        depth += opens - closes
        if block is not None:
            block.append(line)
            if depth <= start_depth:
                out.extend(flush(block))
                block = None
            continue
        match = re.match(r"(\s*default_max_transition\s*:\s*)([0-9.eE+-]+)(\s*;.*)", line)
        if match:
            value = min(float(match.group(2)), DATA_SLEW_NS)
            line = f"{match.group(1)}{value:g}{match.group(3)}"
        out.append(line)
    return "\n".join(out)


def main():
    kit, output, fragment = (pathlib.Path(arg) for arg in sys.argv[1:4])
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(kit, output)

    for lib in sorted((output / "lib").glob("*.lib")):
        if lib.name.startswith(("sg13g2_stdcell_", "RM_IHPSG13_1P_512x64")):
            lib.write_text(cap_transitions(lib.read_text()))

    # The SRAM views give their outputs a load limit in farads against a
    # picofarad unit, which stops the resizer. The copy takes the top of the
    # load tables, 0.064 pF, which is what the figure was meant to be.
    for lib in sorted((output / "lib").glob("RM_IHPSG13_1P_512x64*.lib")):
        text = lib.read_text()
        fixed = re.sub(r'max_capacitance\s*:\s*"6\.4e-14"', "max_capacitance : 0.064", text)
        if fixed == text:
            sys.exit(f"{lib}: no output load limit of 6.4e-14 found")
        lib.write_text(fixed)

    tech = output / "lef" / "sg13g2_tech.lef"
    text = tech.read_text()
    if "END LIBRARY" not in text:
        sys.exit(f"{tech}: no END LIBRARY")
    tech.write_text(text.replace("END LIBRARY", TRUNK_RULE + "\nEND LIBRARY", 1))

    (output / "make_tracks.tcl").write_text(TRACKS)

    rc = output / "setRC.tcl"
    text = rc.read_text()
    if "TopMetal1" in text:
        sys.exit(f"{rc}: already sets TopMetal1")
    rc.write_text(text + TOPMETAL1_RC)

    fastroute = output / "fastroute.tcl"
    (fastroute).write_text(ROUTING)

    fragment.write_text(FRAGMENT.format(data=DATA_SLEW_NS, clock=CLOCK_SLEW_NS))

    # copytree keeps the kit's 1970 time stamps; make judges the platform by
    # its config.mk, so that file is stamped now
    os.utime(output / "config.mk")


if __name__ == "__main__":
    main()
