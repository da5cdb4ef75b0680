#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_job.py : eqcheck job and candidate netlist for one level
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys


def header_span(text, top):
    """Start and end of the top module's port list, from its name to ');'."""
    match = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not match:
        raise ValueError("the netlist has no module %s" % top)
    end = text.find(");", match.end())
    if end < 0:
        raise ValueError("the port list of %s is not closed" % top)
    return match.end(), end


def drop_output(text, top, name):
    """Turn an output port of the top into an inner wire of the same width."""
    start, end = header_span(text, top)
    ports = [port.strip() for port in text[start:end].split(",")]
    if name not in ports:
        raise ValueError("%s has no port %s" % (top, name))
    kept = [port for port in ports if port != name]
    text = text[:start] + ", ".join(kept) + text[end:]

    module_end = text.find("endmodule", start)
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(name), re.MULTILINE)
    body = text[start:module_end]
    body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", body, count=1)
    if count != 1:
        raise ValueError("no 'output ... %s;' declaration in %s" % (name, top))
    return text[:start] + body + text[module_end:]


def needed_keys(path):
    """Job keys that synthesis names at the head of its hints, such as the
    reading of clock gates as enables."""
    if not os.path.isfile(path):
        return []
    keys = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)\s*$", line)
            if match:
                keys.append("%s: %s" % (match.group(1), match.group(2)))
            elif not line.startswith("#"):
                break
    return keys


def quoted(names):
    return ", ".join("'%s'" % name for name in names)


def main():
    parser = argparse.ArgumentParser(description="Write an eqcheck job that proves a netlist against the RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="working folder; the reference is in FOLDER/in already")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held constant")
    parser.add_argument("--hints")
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    folder = os.path.realpath(arguments.folder)
    reference = os.path.join(folder, "in", "ref.v")
    if not os.path.isfile(reference) or not os.path.isfile(reference + ".boxes"):
        sys.exit("make_job.py: %s or its .boxes file is missing" % reference)

    with open(arguments.netlist, encoding="utf-8") as handle:
        netlist = handle.read()
    try:
        for name in arguments.remove_output:
            netlist = drop_output(netlist, arguments.top, name)
    except ValueError as error:
        sys.exit("make_job.py: %s: %s" % (arguments.netlist, error))
    with open(os.path.join(folder, "in", "net.v"), "w", encoding="utf-8") as handle:
        handle.write(netlist)

    # Findings that leave values open in the RTL let any value pass there
    with open(os.path.join(folder, "in", "ref.findings"), encoding="utf-8") as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    if "stop" in kinds:
        sys.exit("make_job.py: the reference was not written (finding 'stop')")

    constants = {}
    for pair in arguments.hold:
        name, _, value = pair.partition("=")
        if value not in ("0", "1"):
            sys.exit("make_job.py: --hold %s is not NAME=0 or NAME=1" % pair)
        constants[name] = value

    liberty = [os.path.realpath(path) for path in arguments.liberty]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % arguments.top,
        "verilog_design2_top: '%s'" % arguments.top,
        "liberty_files: [%s]" % quoted(liberty),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: [%s]" % quoted(arguments.clock),
    ]
    # With several clocks eqcheck can't judge pulses across them, and the
    # crossings are left to sign-off's own check
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {%s}" % ", ".join("%s: %s" % item for item in sorted(constants.items())))
    if arguments.hints:
        lines.append("hints: [%s]" % quoted([arguments.hints]))
        lines += needed_keys(os.path.join(folder, arguments.hints, "hints.lec"))
    lines += [
        "budget_wall_s: %d" % arguments.wall,
        "threads: %d" % arguments.threads,
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
