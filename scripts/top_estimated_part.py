#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# top_estimated_part.py : estimated dcu_part LEF and Liberty views
# -----------------------------------------------------------------------------

import argparse
import os

# -----------------------------------------------------------------------------
# Partition ports
# -----------------------------------------------------------------------------

NORTH = [
    ("host_req_valid", "input", 1),
    ("host_req_ready", "output", 1),
    ("host_req_addr", "input", 52),
    ("host_req_tag", "input", 16),
    ("host_req_opcode", "input", 4),
    ("host_cpl_valid", "output", 1),
    ("host_cpl_ready", "input", 1),
    ("host_cpl_tag", "output", 16),
    ("host_cpl_status", "output", 2),
]

# West part of the south edge faces the control units, east part the crossbar
SOUTH_CONTROL = [
    ("clk", "input", 1),
    ("rst_n", "input", 1),
    ("test_mode", "input", 1),
    ("scan_en", "input", 1),
    ("scan_in", "input", 16),
    ("scan_out", "output", 16),
    ("mbist_start", "input", 1),
    ("mbist_done", "output", 1),
    ("mbist_fail", "output", 1),
    ("cfg_valid", "input", 1),
    ("cfg_write", "input", 1),
    ("cfg_addr", "input", 3),
    ("cfg_wdata", "input", 32),
    ("cfg_rdata", "output", 32),
    ("map_wr_valid", "input", 1),
    ("map_wr_ready", "output", 1),
    ("map_wr_index", "input", 11),
    ("map_wr_block", "input", 13),
    ("map_wr_enable", "input", 1),
    ("map_wr_writable", "input", 1),
    ("map_wr_bad_parity", "input", 1),
    ("map_wr_done", "output", 1),
    ("map_ready", "output", 1),
    ("map_empty", "output", 1),
    ("drain_valid", "input", 1),
    ("drain_block", "input", 13),
    ("drain_busy", "output", 1),
]

SOUTH_CROSSBAR = [
    ("xbar_req_valid", "output", 1),
    ("xbar_req_channel", "output", 2),
    ("xbar_req_addr", "output", 41),
    ("xbar_req_tag", "output", 7),
    ("xbar_req_opcode", "output", 4),
    ("xbar_credit", "input", 4),
    ("xbar_cpl_valid", "input", 1),
    ("xbar_cpl_tag", "input", 7),
    ("xbar_cpl_status", "input", 2),
]

# -----------------------------------------------------------------------------
# Estimates
# -----------------------------------------------------------------------------

# Every port is registered inside the partition, so the arcs are a register
# plus its buffer and the partition's own clock insertion delay (ps).
CORNERS = {
    "SS": {"clock_to_output": 260, "setup": 120, "hold": 10, "capacitance": 1.2},
    "TT": {"clock_to_output": 160, "setup": 70, "hold": 10, "capacitance": 1.1},
    "FF": {"clock_to_output": 110, "setup": 45, "hold": 15, "capacitance": 1.0},
}

PIN_LAYER     = "M5"
PIN_WIDTH     = 0.024
PIN_DEPTH     = 0.6
PIN_PITCH     = 0.192
TRACK_OFFSET  = 0.012
SUPPLY_LAYER  = "M6"
SUPPLY_WIDTH  = 0.288
SUPPLY_PITCH  = 5.4
SUPPLY_OFFSET = 0.513
SUPPLY_GAP    = 0.384


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def pin_row(ports, start, y_low, y_high):
    rows = []
    x = snap(start, 0.048, TRACK_OFFSET)
    for name, direction in bits(ports):
        rows.append((name, direction, x - PIN_WIDTH / 2, y_low, x + PIN_WIDTH / 2, y_high))
        x += PIN_PITCH
    return rows


def write_lef(path, size):
    north = list(bits(NORTH))
    control = list(bits(SOUTH_CONTROL))
    crossbar = list(bits(SOUTH_CROSSBAR))
    north_start = (size - len(north) * PIN_PITCH) / 2
    control_start = size * 0.06
    crossbar_start = size * 0.94 - len(crossbar) * PIN_PITCH
    if control_start + len(control) * PIN_PITCH > crossbar_start:
        raise SystemExit("south pins do not fit on the partition edge")

    pins = pin_row(NORTH, north_start, size - PIN_DEPTH, size)
    pins += pin_row(SOUTH_CONTROL, control_start, 0.0, PIN_DEPTH)
    pins += pin_row(SOUTH_CROSSBAR, crossbar_start, 0.0, PIN_DEPTH)

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO dcu_part",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {size:.3f} BY {size:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, direction, x1, y1, x2, y2 in pins:
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;",
            "    END",
            f"  END {name}",
        ]

    for net, use, shift in (("VDD", "POWER", 0.0), ("VSS", "GROUND", SUPPLY_GAP)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        y = SUPPLY_OFFSET + shift
        while y + SUPPLY_WIDTH < size - SUPPLY_OFFSET:
            lines += [
                "    PORT",
                f"      LAYER {SUPPLY_LAYER} ;",
                f"        RECT 0.000 {y:.3f} {size:.3f} {y + SUPPLY_WIDTH:.3f} ;",
                "    END",
            ]
            y += SUPPLY_PITCH
        lines += [f"  END {net}"]

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {size:.3f} {size:.3f} ;"]
    lines += ["  END", "END dcu_part", "", "END LIBRARY", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def constraint(kind, value):
    return [
        "      timing () {",
        '        related_pin : "clk" ;',
        f"        timing_type : {kind} ;",
        f'        rise_constraint (scalar) {{ values ("{value}") ; }}',
        f'        fall_constraint (scalar) {{ values ("{value}") ; }}',
        "      }",
    ]


def arc(delay):
    return [
        "      timing () {",
        '        related_pin : "clk" ;',
        "        timing_type : rising_edge ;",
        f'        cell_rise (scalar) {{ values ("{delay}") ; }}',
        f'        cell_fall (scalar) {{ values ("{delay}") ; }}',
        '        rise_transition (scalar) { values ("25") ; }',
        '        fall_transition (scalar) { values ("25") ; }',
        "      }",
    ]


def write_lib(path, corner, size):
    figures = CORNERS[corner]
    ports = NORTH + SOUTH_CONTROL + SOUTH_CROSSBAR
    lines = [
        f"library (dcu_part_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        "  capacitive_load_unit (1, ff) ;",
        '  leakage_power_unit : "1nW" ;',
        "  nom_process : 1 ;",
        "  nom_temperature : 25 ;",
        "  nom_voltage : 0.7 ;",
        "  default_max_transition : 320 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
    ]
    widths = sorted({width for _, _, width in ports if width > 1})
    for width in widths:
        lines += [
            f"  type (bus{width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += [
        "  cell (dcu_part) {",
        f"    area : {size * size:.1f} ;",
        "    dont_use : true ;",
        "    dont_touch : true ;",
        '    pg_pin (VDD) { pg_type : primary_power ; voltage_name : "VDD" ; }',
        '    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : "VSS" ; }',
    ]
    for name, direction, width in ports:
        body = [f"      direction : {direction} ;"]
        if name == "clk":
            body += ["      clock : true ;", f"      capacitance : {figures['capacitance'] * 4} ;"]
        elif direction == "input":
            body += [f"      capacitance : {figures['capacitance']} ;"]
            body += constraint("setup_rising", figures["setup"])
            body += constraint("hold_rising", figures["hold"])
        else:
            body += arc(figures["clock_to_output"])
        if width == 1:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus{width} ;"]
            lines += body
            lines += ["    }"]
    lines += ["  }", "}", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=float, default=93.0)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    write_lef(os.path.join(options.out, "dcu_part.lef"), options.size)
    for corner in CORNERS:
        write_lib(os.path.join(options.out, f"dcu_part_{corner}.lib"), corner, options.size)


if __name__ == "__main__":
    main()
