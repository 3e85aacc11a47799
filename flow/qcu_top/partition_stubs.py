#!/usr/bin/env python3
"""Writes stand-in LEF and Liberty views of qcu_slice and qcu_hub.

The top is floorplanned and placed against these until the partition flows
deliver their own abstracts. Outlines, pin plans and supply straps follow the
Physical Design chapter. Arc values assume 250 ps of clock insertion inside a
partition and are estimates.

usage: partition_stubs.py OUTPUT_FOLDER
"""

import os
import sys

TRACK = 0.048
TRACK_OFFSET = 0.012
PIN_DEPTH = 0.384

STRAP_WIDTH = 0.288
STRAP_PITCH = 5.4
STRAP_OFFSET = 1.593
STRAP_GAP = 0.096

LATENCY = 250.0
INPUT_PATH = 40.0
FLOP_SETUP = 20.0
FLOP_HOLD = 10.0
CLOCK_TO_OUTPUT = 80.0

# delay scale, temperature and supply of each view, the slow one as written above
CORNERS = {"slow": (1.0, 100, 0.63), "typ": (0.75, 25, 0.70), "fast": (0.6, 0, 0.77)}


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def group(*ports):
    pins = []
    for name, width in ports:
        pins += bits(name, width)
    return pins


def on_track(value):
    return TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK) * TRACK


class Block:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.pins = {}
        self.directions = {}
        self.buses = {}

    def declare(self, direction, ports):
        for name, width in ports:
            self.buses[name] = (direction, width)
            for pin in bits(name, width):
                self.directions[pin] = direction

    def row(self, pins, edge, start, pitch, step=1):
        """Places pins along an edge, from start, at pitch; step -1 runs backwards."""
        position = start
        for pin in pins:
            self.pins[pin] = (edge, on_track(position))
            position += step * pitch

    def spread(self, pins, edge, start, stop):
        """Spreads pins evenly over a part of an edge, given as fractions of its length."""
        length = self.width if edge in ("north", "south") else self.height
        low = start * length
        pitch = (stop - start) * length / len(pins)
        self.row(pins, edge, low + pitch / 2, pitch)

    def lef(self):
        lines = [
            "VERSION 5.8 ;",
            'BUSBITCHARS "[]" ;',
            'DIVIDERCHAR "/" ;',
            f"MACRO {self.name}",
            "  CLASS BLOCK ;",
            f"  ORIGIN 0 0 ;",
            f"  FOREIGN {self.name} 0 0 ;",
            f"  SIZE {self.width:.3f} BY {self.height:.3f} ;",
            "  SYMMETRY X Y ;",
        ]
        for pin, (edge, position) in self.pins.items():
            direction = self.directions[pin]
            use = "CLOCK" if pin == "clk" else "SIGNAL"
            if edge in ("north", "south"):
                layer = "M5"
                half = 0.012
                low = 0.0 if edge == "south" else self.height - PIN_DEPTH
                box = (position - half, low, position + half, low + PIN_DEPTH)
            else:
                layer = "M4"
                half = 0.012
                low = 0.0 if edge == "west" else self.width - PIN_DEPTH
                box = (low, position - half, low + PIN_DEPTH, position + half)
            lines += [
                f"  PIN {pin}",
                f"    DIRECTION {direction.upper()} ;",
                f"    USE {use} ;",
                "    PORT",
                f"      LAYER {layer} ;",
                "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box),
                "    END",
                f"  END {pin}",
            ]
        straps = {"VDD": [], "VSS": []}
        y = STRAP_OFFSET
        while y + 2 * STRAP_WIDTH + STRAP_GAP < self.height:
            straps["VDD"].append(y)
            straps["VSS"].append(y + STRAP_WIDTH + STRAP_GAP)
            y += STRAP_PITCH
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
            for low in straps[net]:
                lines.append(f"        RECT 0.000 {low:.3f} {self.width:.3f} {low + STRAP_WIDTH:.3f} ;")
            lines += ["    END", f"  END {net}"]
        lines += ["  OBS"]
        for layer in ("M1", "M2", "M3", "M4", "M5"):
            inset = PIN_DEPTH + 0.1
            lines += [f"    LAYER {layer} ;", f"      RECT {inset:.3f} {inset:.3f} {self.width - inset:.3f} {self.height - inset:.3f} ;"]
        # m6 is blocked between the supply straps, so that top vias onto them stay clear of it
        lines.append("    LAYER M6 ;")
        edges = sorted(straps["VDD"] + straps["VSS"])
        low = PIN_DEPTH + 0.1
        for strap in edges:
            if strap - 0.05 > low:
                lines.append(f"      RECT {PIN_DEPTH + 0.1:.3f} {low:.3f} {self.width - PIN_DEPTH - 0.1:.3f} {strap - 0.05:.3f} ;")
            low = strap + STRAP_WIDTH + 0.05
        top = self.height - PIN_DEPTH - 0.1
        if top > low:
            lines.append(f"      RECT {PIN_DEPTH + 0.1:.3f} {low:.3f} {self.width - PIN_DEPTH - 0.1:.3f} {top:.3f} ;")
        lines += ["  END", f"END {self.name}", "", "END LIBRARY", ""]
        return "\n".join(lines)

    def liberty(self, corner):
        scale, temperature, voltage = CORNERS[corner]
        setup = scale * (INPUT_PATH + FLOP_SETUP - LATENCY)
        hold = scale * (LATENCY - INPUT_PATH / 2 + FLOP_HOLD)
        out = scale * (LATENCY + CLOCK_TO_OUTPUT)
        lines = [
            f"library({self.name}) {{",
            "  delay_model : table_lookup;",
            '  time_unit : "1ps";',
            '  voltage_unit : "1V";',
            '  current_unit : "1mA";',
            '  leakage_power_unit : "1nW";',
            '  pulling_resistance_unit : "1kohm";',
            "  capacitive_load_unit(1, ff);",
            "  nom_process : 1;",
            f"  nom_temperature : {temperature};",
            f"  nom_voltage : {voltage};",
            "  input_threshold_pct_rise : 50;",
            "  input_threshold_pct_fall : 50;",
            "  output_threshold_pct_rise : 50;",
            "  output_threshold_pct_fall : 50;",
            "  slew_lower_threshold_pct_rise : 10;",
            "  slew_upper_threshold_pct_rise : 90;",
            "  slew_lower_threshold_pct_fall : 10;",
            "  slew_upper_threshold_pct_fall : 90;",
            "  default_max_transition : 320;",
            "  lu_table_template(load_table) {",
            "    variable_1 : total_output_net_capacitance;",
            '    index_1("1, 50");',
            "  }",
        ]
        widths = sorted({width for _, width in self.buses.values() if width > 1})
        for width in widths:
            lines += [
                f"  type(bus{width}) {{",
                "    base_type : array;",
                "    data_type : bit;",
                f"    bit_width : {width};",
                f"    bit_from : {width - 1};",
                "    bit_to : 0;",
                "    downto : true;",
                "  }",
            ]
        lines += [f"  cell({self.name}) {{", f"    area : {self.width * self.height:.3f};", "    dont_use : true;", "    dont_touch : true;"]

        def body(name, direction):
            text = [f"      direction : {direction};"]
            if name == "clk":
                text += ["      clock : true;", "      capacitance : 2.0;"]
            elif direction == "input":
                text += [
                    "      capacitance : 1.0;",
                    "      timing() {",
                    "        related_pin : \"clk\";",
                    "        timing_type : setup_rising;",
                    f'        rise_constraint(scalar) {{ values("{setup:.1f}"); }}',
                    f'        fall_constraint(scalar) {{ values("{setup:.1f}"); }}',
                    "      }",
                    "      timing() {",
                    "        related_pin : \"clk\";",
                    "        timing_type : hold_rising;",
                    f'        rise_constraint(scalar) {{ values("{hold:.1f}"); }}',
                    f'        fall_constraint(scalar) {{ values("{hold:.1f}"); }}',
                    "      }",
                ]
            else:
                slope = 1.2 * scale
                low = out + slope * 1
                high = out + slope * 50
                text += [
                    "      max_capacitance : 60;",
                    "      timing() {",
                    "        related_pin : \"clk\";",
                    "        timing_type : rising_edge;",
                    f'        cell_rise(load_table) {{ values("{low:.1f}, {high:.1f}"); }}',
                    f'        cell_fall(load_table) {{ values("{low:.1f}, {high:.1f}"); }}',
                    '        rise_transition(load_table) { values("12.0, 110.0"); }',
                    '        fall_transition(load_table) { values("12.0, 110.0"); }',
                    "      }",
                ]
            return text

        for name, (direction, width) in self.buses.items():
            if width == 1:
                lines += [f"    pin({name}) {{"] + body(name, direction) + ["    }"]
            else:
                lines += [f"    bus({name}) {{", f"      bus_type : bus{width};"]
                lines += ["  " + line for line in body(name, direction)]
                lines += ["    }"]
        lines += ["  }", "}", ""]
        return "\n".join(lines)


def outline(block_name):
    with open(f"flow/{block_name}/layout.mk") as settings:
        for line in settings:
            words = line.split()
            if words[:3] == ["export", "DIE_AREA", "="]:
                return float(words[5]), float(words[6])
    raise SystemExit(f"partition_stubs: no DIE_AREA in flow/{block_name}/layout.mk")


def slice_block():
    block = Block("qcu_slice", *outline("qcu_slice"))
    disp = [("disp_valid", "output", 1), ("disp_data", "output", 432), ("disp_credit", "input", 1)]
    ret = [("ret_valid", "input", 1), ("ret_ready", "output", 1), ("ret_warp", "input", 6),
           ("ret_beat", "input", 1), ("ret_data", "input", 512)]
    hub_side = [("in_valid", "input", 1), ("in_quad", "input", 57), ("in_credit", "output", 1)]
    merge_side = [("out_valid", "output", 1), ("out_slot", "output", 7), ("out_quad", "output", 280),
                  ("out_credit", "input", 1)]
    control = [("rst_n", "input", 1), ("scan_en", "input", 1), ("test_mode", "input", 1),
               ("scan_in", "input", 8), ("scan_out", "output", 8), ("cfg_age_limit", "input", 8),
               ("stat_warp", "output", 1), ("stat_bad_return", "output", 1), ("stat_credit_error", "output", 1)]
    for ports in (disp, ret, hub_side, merge_side, control):
        for name, direction, width in ports:
            block.declare(direction, [(name, width)])
    block.declare("input", [("clk", 1)])

    # same edges and shares as the slice's own floorplan
    names = lambda ports: group(*[(n, w) for n, _, w in ports])
    block.spread(names(hub_side), "north", 0.02, 0.20)
    block.spread(["rst_n"] + bits("cfg_age_limit", 8), "north", 0.22, 0.34)
    block.spread(group(("scan_en", 1), ("test_mode", 1), ("scan_in", 8), ("scan_out", 8)), "north", 0.36, 0.47)
    block.row(["clk"], "north", round(block.width / 2 / TRACK) * TRACK, TRACK)
    block.spread(["stat_warp", "stat_bad_return", "stat_credit_error"], "north", 0.53, 0.60)
    block.spread(names(merge_side), "north", 0.62, 0.98)
    block.spread(names(disp), "south", 0.02, 0.48)
    block.spread(names(ret), "south", 0.52, 0.98)
    return block


def hub_block():
    block = Block("qcu_hub", *outline("qcu_hub"))
    rast = [("rast_valid", "input", 1), ("rast_kind", "input", 1), ("rast_data", "input", 64),
            ("rast_credit", "output", 1)]
    slices = [[(f"slice{n}_valid", "output", 1), (f"slice{n}_quad", "output", 57),
               (f"slice{n}_credit", "input", 1)] for n in range(4)]
    control = [("rob_retire", "input", 1), ("stat_quad", "output", 1), ("stat_drop", "output", 1),
               ("rst_n", "input", 1), ("scan_en", "input", 1), ("test_mode", "input", 1),
               ("scan_in", "input", 8), ("scan_out", "output", 8)]
    for ports in [rast] + slices + [control]:
        for name, direction, width in ports:
            block.declare(direction, [(name, width)])
    block.declare("input", [("clk", 1)])

    names = lambda ports: group(*[(n, w) for n, _, w in ports])
    block.spread(names(rast) + names(control[3:]) + ["stat_quad", "stat_drop"], "west", 0.80, 0.99)
    block.spread(names(slices[0]), "north", 0.04, 0.46)
    block.spread(names(slices[1]), "north", 0.54, 0.96)
    block.spread(names(slices[2]), "south", 0.36, 0.66)
    block.spread(names(slices[3]), "south", 0.69, 0.99)
    block.spread(["rob_retire"], "east", 0.40, 0.45)
    block.row(["clk"], "east", round(block.height / 2 / TRACK) * TRACK, TRACK)
    return block


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for block in (slice_block(), hub_block()):
        positions = {}
        for pin, place in block.pins.items():
            if place in positions:
                sys.exit(f"{block.name}: pins {positions[place]} and {pin} overlap")
            positions[place] = pin
        missing = set(block.directions) - set(block.pins)
        if missing:
            sys.exit(f"{block.name}: no place for {sorted(missing)[:5]}")
        with open(os.path.join(folder, f"{block.name}.lef"), "w") as handle:
            handle.write(block.lef())
        for corner in CORNERS:
            with open(os.path.join(folder, f"{block.name}_{corner}.lib"), "w") as handle:
                handle.write(block.liberty(corner))
        with open(os.path.join(folder, f"{block.name}_latency.txt"), "w") as handle:
            handle.write(f"{LATENCY:.1f}\n")


if __name__ == "__main__":
    main()
