#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_port_budgets.py : SDC port delays against a configuration's budgets
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# The SDC is run in a plain Tcl interpreter whose timing commands only
# record their arguments. The sign-off command's at_mean_arrival needs a
# timer, so its reference point is taken as the clock itself.
RECORDER = r"""
rename source tcl_source
proc source {file} {
    if {[string match /opt/signoff/* $file]} {
        return
    }
    uplevel 1 [list tcl_source $file]
}
proc at_mean_arrival {clock} {
    return [list -clock $clock]
}
proc get_ports {patterns} {
    return $patterns
}
proc get_clocks {patterns} {
    return $patterns
}
proc all_clocks {} {
    return {}
}
proc all_inputs {args} {
    return {}
}
proc all_outputs {} {
    return {}
}
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
                 set_timing_derate set_load set_max_delay set_false_path set_driving_cell
                 set_max_transition set_max_capacitance set_max_fanout} {
    proc $command {args} {}
}
proc record_delay {kind arguments} {
    set side max
    set value ""
    set ports {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -max {set side max}
            -min {set side min}
            -clock - -reference_pin {incr index}
            -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
            default {
                if {$value eq ""} {
                    set value $word
                } else {
                    lappend ports {*}$word
                }
            }
        }
    }
    foreach port $ports {
        puts "$kind $side $port $value"
    }
}
proc set_input_delay {args} {
    record_delay input $args
}
proc set_output_delay {args} {
    record_delay output $args
}
"""


def recorded_delays(sdc):
    """Port delays that the SDC sets: {(kind, side, port): value in ps}."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(RECORDER)
        script.write(f"source {{{Path(sdc).resolve()}}}\n")
    result = subprocess.run(["tclsh", script.name], capture_output=True, text=True)
    Path(script.name).unlink()
    if result.returncode:
        sys.exit(f"{sdc}: {result.stderr.strip()}")
    delays = {}
    for line in result.stdout.splitlines():
        kind, side, port, value = line.split()
        delays[(kind, side, port)] = float(value)
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with [[timing.port]] budgets")
    parser.add_argument("--mode", required=True, help="mode whose budgets are checked")
    parser.add_argument("--sdc", required=True, help="the mode's SDC")
    options = parser.parse_args()

    with open(options.config, "rb") as stream:
        config = tomllib.load(stream)
    budgets = [entry for entry in config.get("timing", {}).get("port", [])
               if entry["name"] != "*" and options.mode in entry.get("modes", [options.mode])]
    delays = recorded_delays(options.sdc)

    # Each budget in ns: the SDC's -min at most the first value, its -max at
    # least the second, on every port that the entry's name matches
    failures = 0
    checked = 0
    for entry in budgets:
        for kind in ("input", "output"):
            bounds = entry.get(f"{kind}_ns")
            if bounds is None:
                continue
            least_min, least_max = (1000.0 * bound for bound in bounds)
            ports = sorted({port for (found, _, port) in delays
                            if found == kind and fnmatch.fnmatchcase(port, entry["name"])})
            if not ports:
                print(f"FAIL {entry['name']} {kind}: no {kind} delay in {options.sdc}")
                failures += 1
                continue
            for port in ports:
                checked += 1
                low = delays.get((kind, "min", port))
                high = delays.get((kind, "max", port))
                if low is None or high is None or low > least_min or high < least_max:
                    print(f"FAIL {entry['name']} {kind} {port}: -min {low} -max {high} ps,"
                          f" budget -min at most {least_min:g}, -max at least {least_max:g}")
                    failures += 1
    print(f"{options.sdc}: {failures} of {checked} port budgets missed in mode {options.mode}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
