#!/opt/eda/bin/python3
"""Holds the slice's port budgets in each of its four placed contexts, from flat timing."""
import re
import sys
import tkinter
from pathlib import Path

from check_verdict import run, verdict

# The SDC runs in a Tcl interpreter that knows only what a budget needs, so
# any other command, such as an exception on a port, stops the check
SDC_STUBS = r"""
set ::budget_handles {}
set ::budget_delays {}
set ::budget_clock {}

proc get_ports { args } {
  set patterns [lindex $args end]
  set handle "ports[dict size $::budget_handles]"
  dict set ::budget_handles $handle $patterns
  return $handle
}

proc budget_delay { direction arguments } {
  set sides {max min}
  set value ""
  for { set i 0 } { $i < [llength $arguments] - 1 } { incr i } {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock - -reference_pin { incr i }
      -max { set sides max }
      -min { set sides min }
      -add_delay - -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {}
      default {
        if { ![string is double -strict $word] } { error "set_${direction}_delay: unknown option $word" }
        set value $word
      }
    }
  }
  if { $value eq "" } { error "set_${direction}_delay without a value" }
  foreach side $sides {
    lappend ::budget_delays [list $direction $side $value [lindex $arguments end]]
  }
}

proc set_input_delay { args } { budget_delay input $args }
proc set_output_delay { args } { budget_delay output $args }

proc create_clock { args } {
  set period [lindex $args [expr { [lsearch $args -period] + 1 }]]
  dict set ::budget_clock period $period
}

proc set_clock_uncertainty { args } {
  foreach side {setup hold} {
    if { [lsearch $args -$side] >= 0 } {
      dict set ::budget_clock $side [lindex $args [expr { [lsearch $args -$side] + 1 }]]
    }
  }
}

proc at_mean_arrival { clock } { return [list -clock $clock] }
proc get_clocks { args } { return [lindex $args end] }
proc get_lib_cells { args } { return {} }
proc all_inputs { args } { return {} }
proc all_outputs { args } { return {} }
rename source budget_source
foreach name { source set_case_analysis set_timing_derate set_driving_cell set_load set_input_transition
               set_max_transition set_max_fanout set_max_capacitance } {
  proc $name { args } {}
}
"""


def pattern_regex(pattern):
    """SDC patterns know * and ?; brackets are bus indices."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


def read_budgets(sdc):
    tcl = tkinter.Tcl()
    tcl.eval(SDC_STUBS)
    try:
        tcl.eval(f"budget_source {{{sdc}}}")
    except tkinter.TclError as error:
        unknown = re.match(r'invalid command name "(\S+)"', str(error))
        if unknown:
            raise ValueError(f"{sdc} uses {unknown.group(1)}, which this check does not model") from None
        raise ValueError(f"{sdc}: {error}") from None

    clock = dict(zip(*[iter(tcl.splitlist(tcl.eval("set ::budget_clock")))] * 2))
    if not {"period", "setup", "hold"} <= clock.keys():
        raise ValueError(f"{sdc}: the clock's period or uncertainty was not found")
    handles = dict(zip(*[iter(tcl.splitlist(tcl.eval("set ::budget_handles")))] * 2))

    # A group is named after the SDC variable that holds its ports
    names = {}
    for variable in tcl.splitlist(tcl.eval("info globals")):
        if variable.startswith("budget_") or variable.startswith("tcl") or variable in ("env", "auto_path", "argv", "argv0", "argc"):
            continue
        if tcl.eval(f"array exists {{::{variable}}}") == "1":
            continue
        value = tcl.eval(f"set {{::{variable}}}")
        if value in handles:
            names[value] = variable

    budgets = []
    for entry in tcl.splitlist(tcl.eval("set ::budget_delays")):
        direction, side, value, handle = tcl.splitlist(entry)
        if handle not in handles:
            raise ValueError(f"{sdc}: a {direction} delay names {handle!r}, not a get_ports result")
        patterns = tcl.splitlist(handles[handle])
        group = names.get(handle, " ".join(patterns))
        budgets.append((direction, side, float(value), group, patterns))
    return {key: float(value) for key, value in clock.items()}, budgets


def read_ports(path):
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    means, ports = {}, {}
    for number, line in enumerate(lines[1:], 2):
        row = dict(zip(header, line.split("\t")))
        if len(row) != len(header):
            raise ValueError(f"{path} line {number} has {len(row)} fields")
        if row["port"] == "mean_clock_arrival":
            means[row["instance"]] = float(row["arrival_max"])
            continue
        values = {}
        for key in ("arrival_max", "arrival_min", "required_max", "required_min"):
            values[key] = None if row[key] == "none" else float(row[key])
        ports[row["instance"], row["port"]] = (row["direction"], values)
    if not means:
        raise ValueError(f"{path} gives no mean clock arrival")
    return means, ports


def main():
    if len(sys.argv) != 3:
        print(f"FAIL port budgets: usage {sys.argv[0]} FLAT_DIR SLICE_SDC")
        return 1
    flat, sdc = Path(sys.argv[1]), Path(sys.argv[2])
    failures = []
    try:
        clock, budgets = read_budgets(sdc)
        timing = {corner: read_ports(flat / f"func_{corner}" / "ports.tsv") for corner in ("SS", "FF")}
    except (ValueError, OSError, KeyError) as error:
        print(f"FAIL: {error}")
        print("FAIL port budgets: the inputs could not be read")
        return 1

    means_ss, ports_ss = timing["SS"]
    instances = sorted(means_ss)
    print(f"Slice port budgets in flat timing, from {sdc}")
    print(f"  period {clock['period']:g} ps, uncertainty {clock['setup']:g} ps setup and {clock['hold']:g} ps hold")
    for corner, (means, _) in timing.items():
        print(f"  mean clock arrival at {corner}: " + ", ".join(f"{name} {means[name]:.1f} ps" for name in sorted(means)))
    print("  measured at the port buffers inside the pins, so the wire from pin to buffer counts to the outside")
    print()

    # Outside share of every budgeted port, worst per group and instance
    worst = {}
    overs = {}
    budgeted = set()
    untimed = {}
    for direction, side, budget, group, patterns in budgets:
        regexes = [pattern_regex(pattern) for pattern in patterns]
        names = sorted({port for _, port in ports_ss if any(regex.match(port) for regex in regexes)})
        if not names:
            failures.append(f"{group}: the SDC's {' '.join(patterns)} matches no slice pin")
            continue
        corners = ("SS",) if side == "max" else ("SS", "FF")
        for corner in corners:
            means, ports = timing[corner]
            for instance in instances:
                for port in names:
                    kind, values = ports[instance, port]
                    if kind != direction:
                        failures.append(f"{instance}/{port} is an {kind}, but the SDC gives it an {direction} delay")
                        continue
                    budgeted.add(port)
                    # Outside share, counted from the mean clock arrival at the slice's registers
                    mean = means[instance]
                    if direction == "input":
                        time = values[f"arrival_{side}"]
                        share = None if time is None else time - mean
                    elif side == "max":
                        time = values["required_max"]
                        share = None if time is None else clock["period"] + mean - clock["setup"] - time
                    else:
                        time = values["required_min"]
                        share = None if time is None else mean + clock["hold"] - time
                    key = (group, direction, side, corner, instance)
                    if share is None:
                        untimed.setdefault(key, set()).add(port)
                        continue
                    over = share - budget if side == "max" else budget - share
                    if over > 0:
                        overs.setdefault(key, []).append(port)
                    if key not in worst or over > worst[key][0]:
                        worst[key] = (over, share, budget, port)

    print(f"{'group':<22}{'dir':<7}{'check':<10}" + "".join(f"{name:>26}" for name in instances))
    for key in sorted({key[:4] for key in worst}, key=lambda key: (key[2], key[0], key[3])):
        group, direction, side, corner = key
        cells = []
        for instance in instances:
            entry = worst.get((*key, instance))
            cells.append("not timed" if entry is None else f"{entry[1]:.1f}/{entry[2]:g} {entry[3]}"[:25])
        check = f"{'setup' if side == 'max' else 'hold'} {corner}"
        print(f"{group:<22}{direction:<7}{check:<10}" + "".join(f"{cell:>26}" for cell in cells))
    print("(worst outside share / budget in ps, and its port; a setup share must not exceed its budget, a hold share must reach it)")
    print()

    for key, names in sorted(untimed.items()):
        print(f"not timed in flat: {key[4]} {key[0]} {key[2]} at {key[3]}: {len(names)} ports, such as {sorted(names)[0]}")
    unbudgeted = sorted({port for _, port in ports_ss} - budgeted)
    if unbudgeted:
        print(f"no budget in the SDC: {len(unbudgeted)} ports ({', '.join(unbudgeted[:6])}{', ...' if len(unbudgeted) > 6 else ''})")

    for key, names in sorted(overs.items(), key=lambda item: (item[0][4], item[0][0], item[0][2], item[0][3])):
        group, direction, side, corner, instance = key
        _, share, budget, port = worst[key]
        failures.append(f"{instance} {group} {'setup' if side == 'max' else 'hold'} at {corner}: {len(names)} port{'s' * (len(names) != 1)} "
                        f"{'over' if side == 'max' else 'under'} the budget of {budget:g} ps, worst {port} at {share:.1f} ps")
    return verdict("port budgets", failures)


if __name__ == "__main__":
    run(main, "port budgets")
