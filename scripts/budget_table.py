#!/usr/bin/env python3
"""Port budget table of both levels"""

import argparse
import difflib
import re
import sys
import textwrap
import tkinter
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?\s*(//.*)?$")

# Stand-ins for the SDC commands, which record what each port gets. Port
# patterns match as in OpenSTA, with brackets taken literally, and a
# pattern that matches no port stops the table. A command not named here
# stops it too.
SDC_COMMANDS = r"""
set ::records {}
set ::clocks {}

proc source {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "source $path: only the sign-off command's sdc.tcl is known"
  }
}

proc at_mean_arrival {clock} {
  return [list -clock $clock]
}

proc flatten {objects} {
  set flat {}
  foreach object $objects {
    if {[llength $object] == 1 && [lindex $object 0] eq $object} {
      lappend flat $object
    } else {
      lappend flat {*}[flatten $object]
    }
  }
  return $flat
}

proc get_ports {args} {
  set patterns [lindex $args end]
  set found {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched [lsearch -all -inline -glob $::ports $glob]
    if {[llength $matched] == 0} {
      error "get_ports $pattern matches no port"
    }
    foreach port $matched {
      lappend found port:$port
    }
  }
  return $found
}

proc get_clocks {patterns} {
  set found {}
  foreach pattern $patterns {
    if {![dict exists $::clocks $pattern]} {
      error "get_clocks $pattern matches no clock"
    }
    lappend found clock:$pattern
  }
  return $found
}

proc get_pins {patterns} {
  return [lmap pattern $patterns {string cat pin: $pattern}]
}

proc get_cells {patterns} {
  return [lmap pattern $patterns {string cat cell: $pattern}]
}

# A multicycle path between registers leaves every port budget as it is.
# One that starts or ends at a port would change its budget, which this
# table does not model, so it stops the table.
proc set_multicycle_path {args} {
  foreach end {-from -to -through} {
    foreach object [flatten [option $args $end]] {
      if {[string match port:* $object]} {
        error "set_multicycle_path at [string range $object 5 end] changes a port budget"
      }
    }
  }
}

proc get_lib_cells {patterns} {
  return [lmap pattern $patterns {string cat cell: $pattern}]
}

proc all_inputs {} {
  return [lmap port $::inputs {string cat port: $port}]
}

proc all_outputs {} {
  return [lmap port $::outputs {string cat port: $port}]
}

proc option {arguments name {default ""}} {
  set index [lsearch -exact $arguments $name]
  return [expr {$index < 0 ? $default : [lindex $arguments [expr {$index + 1}]]}]
}

proc create_clock {args} {
  set name [option $args -name]
  set sources [flatten [lindex $args end]]
  dict set ::clocks $name [list period [option $args -period] sources $sources master {}]
}

proc create_generated_clock {args} {
  set name [option $args -name]
  set sources [flatten [lindex $args end]]
  dict set ::clocks $name [list period {} sources $sources master [flatten [option $args -source]] \
    divide [option $args -divide_by 1]]
}

proc set_clock_uncertainty {args} {
  set kind [expr {"-setup" in $args ? "setup" : "hold"}]
  foreach clock [flatten [lindex $args end]] {
    dict set ::clocks [string range $clock 6 end] $kind [lindex $args end-1]
  }
}

proc set_case_analysis {value objects} {
  foreach object [flatten $objects] {
    lappend ::records [list case $object $value]
  }
}

proc port_delay {kind arguments} {
  set clock [option $arguments -clock]
  set sides [expr {"-max" in $arguments ? "max" : "-min" in $arguments ? "min" : "max min"}]
  set value [lindex $arguments end-1]
  foreach object [flatten [lindex $arguments end]] {
    foreach side $sides {
      lappend ::records [list $kind $object $side $clock $value]
    }
  }
}

proc set_input_delay {args} {
  port_delay input $args
}

proc set_output_delay {args} {
  port_delay output $args
}

proc set_max_delay {value args} {
  foreach end {-from -to} {
    foreach object [flatten [option $args $end]] {
      lappend ::records [list bound $object $value]
    }
  }
}

proc set_false_path {args} {
  foreach end {-from -to} {
    foreach object [flatten [option $args $end]] {
      lappend ::records [list false $object [expr {"-hold" in $args ? "hold" : "-setup" in $args ? "setup" : "all"}]]
    }
  }
}

proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_timing_derate {args} {}
"""


class TableError(Exception):
    pass


def rtl_ports(path, module):
    """Each port bit of a module in declaration order, with its bus and direction."""
    text = Path(path).read_text()
    match = re.search(rf"\bmodule\s+{module}\s*\((.*?)\);", text, re.S)
    if not match:
        raise TableError(f"{path} has no module {module} with a port list")
    bits = []
    for line in match.group(1).splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        declaration = PORT.match(line)
        if not declaration:
            raise TableError(f"{path}: port declaration not understood: {stripped}")
        direction, high, low, name, _ = declaration.groups()
        if high is None:
            bits.append((name, name, None, direction))
        else:
            step = -1 if int(high) >= int(low) else 1
            for bit in range(int(high), int(low) + step, step):
                bits.append((f"{name}[{bit}]", name, bit, direction))
    if not bits:
        raise TableError(f"{path}: module {module} has no ports")
    return bits


def read_mode(sdc_path, bits):
    """What each port bit and each clock gets in one mode's SDC."""
    interpreter = tkinter.Tcl()
    interpreter.setvar("::ports", tuple(bit[0] for bit in bits))
    interpreter.setvar("::inputs", tuple(bit[0] for bit in bits if bit[3] == "input"))
    interpreter.setvar("::outputs", tuple(bit[0] for bit in bits if bit[3] == "output"))
    interpreter.eval(SDC_COMMANDS)
    try:
        interpreter.eval(f"set file [open {{{sdc_path}}}]; set text [read $file]; close $file; eval $text")
    except tkinter.TclError as error:
        raise TableError(f"{sdc_path}: {error}")

    clocks = {}
    split = interpreter.splitlist
    for name, fields in zip(*[iter(split(interpreter.eval("set ::clocks")))] * 2):
        fields = dict(zip(*[iter(split(fields))] * 2))
        clocks[name] = {key: split(value) if key in ("sources", "master") else value
                        for key, value in fields.items()}

    ports = {bit[0]: {"case": None, "clock": None, "max": None, "min": None, "bound": None, "false": None}
             for bit in bits}
    for record in split(interpreter.eval("set ::records")):
        record = split(record)
        kind, target = record[0], record[1]
        if target.split(":", 1)[0] not in ("port", "pin", "clock", "cell"):
            raise TableError(f"{sdc_path}: {kind} on {target}, which is no port, pin, clock or cell")
        if not target.startswith("port:"):
            continue
        entry = ports[target[5:]]
        if kind == "case":
            entry["case"] = record[2]
        elif kind in ("input", "output"):
            side, clock, value = record[2], record[3], record[4]
            if entry["clock"] not in (None, clock):
                raise TableError(f"{sdc_path}: {target[5:]} has delays on two clocks")
            entry["clock"] = clock
            entry[side] = float(value)
        elif kind == "bound":
            entry["bound"] = float(record[2])
        elif kind == "false":
            entry["false"] = record[2]
    return clocks, ports


def ps(value):
    return f"{value:g}"


def describe(port, clocks, port_name):
    """Clock, outside and inside cells of one port bit in one mode."""
    for name, clock in clocks.items():
        if f"port:{port_name}" in clock["sources"]:
            if clock["master"]:
                return (f"forwarded {name}", "", "")
            return (f"clock {name}, {ps(float(clock['period']))} ps", "", "")
    if port["case"] is not None:
        return (f"held at {port['case']}", "", "")
    if port["false"] in ("all", "setup"):
        return ("false path", "", "")
    if port["max"] is None and port["bound"] is None:
        return ("not constrained", "", "")
    clock = port["clock"] or "none"
    outside = f"{ps(port['max'] or 0)} / {ps(port['min'] or 0)}"
    if port["clock"] and port["max"] is not None:
        inside = ps(float(clocks[port["clock"]]["period"]) - port["max"])
    else:
        inside = ""
    if port["bound"] is not None:
        inside = f"{ps(port['bound'])} max delay" if not inside else f"{inside}, max delay {ps(port['bound'])}"
    return (clock, outside, inside)


def bit_range(bus, numbers):
    if numbers == [None]:
        return bus
    return f"{bus}[{numbers[0]}]" if len(numbers) == 1 else f"{bus}[{numbers[0]}:{numbers[-1]}]"


def port_rows(bits, modes):
    """Table rows, one for each run of bus bits that share every mode's budget."""
    rows = []
    for name, bus, bit, direction in bits:
        cells = tuple(cell for clocks, ports in modes.values() for cell in describe(ports[name], clocks, name))
        if rows and rows[-1]["bus"] == bus and rows[-1]["cells"] == cells:
            rows[-1]["bits"].append(bit)
        else:
            rows.append({"bus": bus, "bits": [bit], "direction": direction, "cells": cells})
    return [[bit_range(row["bus"], row["bits"]), row["direction"], *row["cells"]] for row in rows]


def simple_table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def clock_rows(modes):
    rows = []
    for mode, (clocks, _) in modes.items():
        for name, clock in clocks.items():
            sources = ", ".join(source.split(":", 1)[1] for source in clock["sources"])
            if clock["master"]:
                master = ", ".join(source.split(":", 1)[1] for source in clock["master"])
                source = f"{sources}, from {master} divided by {clock['divide']}"
                period = "as its source"
            else:
                source = sources
                period = ps(float(clock["period"]))
            uncertainty = f"{clock.get('setup', '0')} / {clock.get('hold', '0')}" if "setup" in clock else ""
            rows.append([mode, name, source, period, uncertainty])
    return rows


CLOCK_LINE = re.compile(r"^clock (\S+) mean register arrival (-?[\d.]+) \((\d+) registers\)$")
FORWARDED_LINE = re.compile(r"^forwarded (\S+) clock (\S+) (rise|fall) early (-?[\d.]+) late (-?[\d.]+) mean (-?[\d.]+)$")


def read_clock_report(path):
    """Corner, register insertion and forwarded clock arrivals of one views clock report."""
    lines = Path(path).read_text().splitlines()
    header = lines[0].split() if lines else []
    if len(header) < 3 or header[2] != "clocks,":
        raise TableError(f"{path} is not a views clock report")
    corner = header[1]
    insertion = {}
    forwarded = {}
    for line in lines[1:]:
        clock_match = CLOCK_LINE.match(line)
        forwarded_match = FORWARDED_LINE.match(line)
        if clock_match:
            insertion[clock_match.group(1)] = (float(clock_match.group(2)), int(clock_match.group(3)))
        elif forwarded_match:
            port, clock, edge, early, late, mean = forwarded_match.groups()
            forwarded.setdefault(port, {})[(clock, edge)] = (float(early), float(late), float(mean))
        elif not line.endswith("reaches no register"):
            raise TableError(f"{path}: line not understood: {line}")
    return corner, insertion, forwarded


def clock_figures(paths):
    """Rows of the core clock's insertion and the forwarded clock's arrival by corner."""
    rows = []
    for path in paths:
        corner, insertion, forwarded = read_clock_report(path)
        if "clk_core" not in insertion:
            raise TableError(f"{path} has no clk_core register arrival")
        if "clk_core_out" not in forwarded:
            raise TableError(f"{path} has no arrival at clk_core_out")
        # The generated clock's own arrival at its port is its master's
        arrivals = forwarded["clk_core_out"]
        key = next((key for key in (("clk_core_out", "rise"), ("clk_core", "rise")) if key in arrivals), None)
        if key is None:
            raise TableError(f"{path} has no rising clock arrival at clk_core_out")
        early, late, mean = arrivals[key]
        core, registers = insertion["clk_core"]
        rows.append([corner, f"{core:.1f}", str(registers), f"{early:.1f} / {late:.1f}", f"{core - mean:.1f}"])
    order = {"ss": 0, "tt": 1, "ff": 2}
    rows.sort(key=lambda row: order.get(row[0], 3))
    return rows


def wrap(text):
    return textwrap.fill(text, width=78)


def level_section(module, rtl, sdcs):
    bits = rtl_ports(rtl, module)
    modes = {}
    for mode, path in sdcs:
        print(f"budget table: reading {path} for {module}, {mode} mode", flush=True)
        modes[mode] = read_mode(path, bits)
    title = f"``{module}``"
    lines = ["", title, "-" * len(title), ""]
    header = ["Port", "Direction"]
    for mode in modes:
        header += [f"{mode.capitalize()} clock", "Outside (ps)", "Inside (ps)"]
    rows = port_rows(bits, modes)
    lines += simple_table(header, rows)
    lines += ["", wrap(f"The clocks of ``{module}`` are these, with their setup / hold uncertainty."), ""]
    lines += simple_table(["Mode", "Clock", "Source", "Period (ps)", "Uncertainty (ps)"], clock_rows(modes))
    print(f"budget table: {module} has {len(bits)} port bits in {len(rows)} rows", flush=True)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar="ARG", help="MODULE RTL MODE=SDC ...: one level and its SDC by mode")
    parser.add_argument("--clocks", action="append", default=[],
                        help="a clock report of the top's views (build/views/reports/merge_engine_*_clocks.rpt)")
    parser.add_argument("--out", required=True, help="the table to write")
    parser.add_argument("--check", action="store_true", help="compare the committed table and write nothing")
    args = parser.parse_args()

    sources = []
    levels = []
    for level in args.level:
        if len(level) < 3 or any("=" not in item for item in level[2:]):
            parser.error("--level takes MODULE RTL MODE=SDC [MODE=SDC ...]")
        module, rtl = level[0], level[1]
        sdcs = [item.split("=", 1) for item in level[2:]]
        levels.append((module, rtl, sdcs))
        sources += [rtl] + [path for mode, path in sdcs]
    sources += args.clocks

    text = [
        f".. Generated by scripts/budget_table.py from {', '.join(sources)}. Do not edit.",
        "",
        "Port budgets",
        "============",
        "",
        wrap("Each port's budget is given for every mode as its constraints set it. "
             "Outside is the delay that the SDC gives the world beyond the port, as max / min, "
             "counted from the clock's mean arrival at the level's registers. Inside is what the "
             "period leaves for the path within the level, before the clock uncertainty and "
             "OCV. A port without a clock is asynchronous and is bounded by its max delay alone. "
             "Bits of a bus with the same budget share a row."),
    ]
    try:
        for module, rtl, sdcs in levels:
            text += level_section(module, rtl, sdcs)
        clock_section = []
        if args.clocks:
            rows = clock_figures(args.clocks)
            clock_section = [
                "", "Core clock at the top", "---------------------", "",
                wrap("These figures come from the top's routed views, each corner timed alone on "
                     "its extracted parasitics. The insertion is the mean arrival of ``clk_core`` "
                     "at the engine's own registers, from the PLL output, and is the point from "
                     "which the port budgets count. The SoC's tree from ``clk_core_out`` to the "
                     "neighbours' registers must take the difference given, so that they are "
                     "clocked at that mean arrival."),
                "",
            ]
            clock_section += simple_table([
                "Corner", "clk_core insertion (ps)", "Registers", "clk_core_out early / late (ps)",
                "Insertion less clk_core_out (ps)"], rows)
    except (OSError, TableError) as error:
        sys.exit(f"budget table: {error}")
    body = "\n".join(text) + "\n"
    clocks = "\n".join(clock_section) + "\n" if clock_section else ""

    out = Path(args.out)
    if not args.check:
        out.write_text(body + clocks)
        print(f"budget table: wrote {out}")
        return

    # Without clock reports, as on a fresh checkout, only the constraint
    # tables are compared
    if not out.exists():
        sys.exit(f"budget table: {out} is missing")
    committed = out.read_text()
    heading = "\nCore clock at the top\n"
    if not clocks and heading in committed:
        committed = committed[:committed.index(heading)]
        print("budget table: no clock report given, so the core clock figures are not checked")
    if committed.splitlines()[1:] != (body + clocks).splitlines()[1:]:
        difference = difflib.unified_diff(committed.splitlines()[1:], (body + clocks).splitlines()[1:],
                                          str(out), "sources", n=0, lineterm="")
        for line in list(difference)[:12]:
            print(f"  {line}")
        sys.exit(f"budget table: {out} is stale, run make budgets")
    print(f"budget table: {out} matches its sources")


if __name__ == "__main__":
    main()
