#!/usr/bin/env python3
import argparse
import csv
import json
import os
import pathlib
import re
import subprocess
import sys

DESIGN = "kodiak_ime"
MODES = ("func", "shift", "mbist")
PROCESSES = {"slow": "SS", "typical": "TT", "fast": "FF"}
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram_32x46")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
TOLERANCE_PS = 5.0
TIMEOUT_S = 1800
ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
THREADS = os.environ.get("THREADS", "1")

# SDC VOCABULARY
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_latency", "set_clock_uncertainty", "set_clock_transition", "set_propagated_clock",
    "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay", "set_load", "set_driving_cell",
    "set_drive", "set_input_transition", "set_fanout_load", "set_port_fanout_number", "set_case_analysis",
    "set_disable_timing", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "group_path", "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_min_pulse_width", "set_clock_gating_check", "set_data_check", "set_max_time_borrow",
    "set_ideal_network", "set_ideal_latency", "set_ideal_transition", "set_operating_conditions",
    "set_wire_load_model", "set_wire_load_mode", "set_resistance", "set_logic_zero", "set_logic_one",
    "set_logic_dc", "set_max_area",
}
OBJECT_COMMANDS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}
PORT_COMMANDS = {"create_clock", "set_input_delay", "set_output_delay", "set_load", "set_input_transition"}
CLOCK_COMMANDS = {"set_clock_uncertainty", "set_propagated_clock"}
INTERNAL_OBJECTS = re.compile(r"\[(get_pins|get_cells|get_nets|all_registers)\b")
REFERENCE_PIN = re.compile(r" -reference_pin \[get_pins (\{[^}]*\}|\S+)\]")

# Port classes whose model arcs can't reproduce the flat timing, left out of the comparison by name
RESET_REASON = "set_max_delay -ignore_clock_latency bounds them, which the model's setup arc, counted from the clock port, can't express"
OUTPUT_HOLD_REASON = "the model's clock-to-output arcs carry the late arrival only, so its hold slack there is optimistic"
EXCLUDED_SETUP = ("rst_n", "ring_rst_n")

failures = []


def report(check, verdict, text):
    print(f"readback {check}: {text}" + ("" if verdict == "PASS" else f": {verdict}"))
    if verdict == "FAIL":
        failures.append(check)


def tcl_list(names):
    return "{" + " ".join(names) + "}"


def run(name, command, work):
    log = work / f"{name}.log"
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S, cwd=work)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {TIMEOUT_S} s\n")
        return None, f"timed out after {TIMEOUT_S} s, see {log}"
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        last = [line for line in (done.stdout + done.stderr).splitlines() if line.strip()][-1:] or ["no output"]
        return None, f"exit status {done.returncode}: {last[0]}, see {log}"
    return done.stdout, None


def sta(name, script, work):
    path = work / f"{name}.tcl"
    path.write_text(script)
    output, error = run(name, ["sta", "-no_init", "-no_splash", "-threads", THREADS, "-exit", path.name], work)
    if error:
        return None, None, error
    values = {}
    sections = {}
    section = "start"
    for line in output.splitlines():
        if line.startswith("READBACK section "):
            section = line.split()[2]
        elif line.startswith("READBACK "):
            key, _, value = line[len("READBACK "):].partition(" ")
            values.setdefault(key, []).append(value)
        elif re.match(r"(Warning|Error)\b", line):
            sections.setdefault(section, []).append(line)
    return values, sections, None


def number(values, key):
    text = (values.get(key) or [""])[-1]
    try:
        return float(text)
    except ValueError:
        return None


def libraries(corner, flavours):
    process = PROCESSES[corner]
    paths = []
    for flavour in flavours:
        for group in GROUPS:
            releases = sorted(PLATFORM.glob(f"lib/NLDM/asap7sc7p5t_{group}_{flavour}VT_{process}_nldm_*.lib*"))
            if not releases:
                return None, f"no {group} {flavour}VT {process} library in {PLATFORM}"
            paths.append(releases[0])
    paths += [PLATFORM / "lib" / "NLDM" / f"{name}.lib" for name in MACROS]
    return "\n".join(f"read_liberty {path}" for path in paths) + "\n", None


def commands(text):
    for line in re.sub(r"\\\n\s*", " ", text).splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def plain_problems(text):
    problems = []
    for line in commands(text):
        word = line.split()[0]
        if word not in SDC_COMMANDS:
            problems.append(f"command {word}")
        unquoted = re.sub(r"\{[^{}]*\}", "{}", line)
        if "$" in unquoted:
            problems.append(f"variable in {word}")
        problems += [f"query {query}" for query in re.findall(r"\[\s*([^\s\]]+)", unquoted) if query not in OBJECT_COMMANDS]
    return sorted(set(problems))


def propagation(text):
    clocks = set()
    propagated = set()
    for line in commands(text):
        if match := re.match(r"create(_generated)?_clock .*-name (\{[^}]*\}|\S+)", line):
            clocks.add(match[2].strip("{}"))
        elif line.startswith("set_propagated_clock"):
            if "[all_clocks]" in line:
                return "", "the SDC propagates every clock"
            propagated.update(re.findall(r"get_clocks \{?([^\s}\]]+)", line))
    if clocks and clocks <= propagated:
        return "", "the SDC propagates every clock"
    return "set_propagated_clock [all_clocks]\n", "clocks propagated here"


def boundary_constraints(text):
    # Both sides of the model comparison are timed from the clock port, because the model can't see an
    # internal reference pin. Derates and driving cells stay out of both, as write_timing_model sets
    # them aside while it builds the arcs. The flat side keeps the mode's case analysis and exceptions,
    # under which the arcs were built.
    ports = []
    flat = []
    counts = {"reference pins removed": 0, "internal port constraints skipped": 0, "left out": 0}
    for line in commands(text):
        line, removed = REFERENCE_PIN.subn("", line)
        counts["reference pins removed"] += removed
        word = line.split()[0]
        if word in ("set_driving_cell", "set_timing_derate"):
            counts["left out"] += 1
        elif word in PORT_COMMANDS or word in CLOCK_COMMANDS:
            if INTERNAL_OBJECTS.search(line):
                counts["internal port constraints skipped"] += 1
            else:
                ports.append(line)
                flat.append(line)
        else:
            flat.append(line)
    return "\n".join(ports) + "\n", "\n".join(flat) + "\n", counts


def slack_queries(groups):
    lines = [
        "proc worst {delay side names} {",
        "  set worst {}",
        "  foreach path [find_timing_paths $side [get_ports $names] -path_delay $delay -group_path_count 1] {",
        "    set slack [get_property $path slack]",
        "    if {$worst eq {} || $slack < $worst} { set worst $slack }",
        "  }",
        "  return [expr {$worst eq {} ? {none} : [format %.2f $worst]}]",
        "}",
    ]
    for name, (direction, bits) in sorted(groups.items()):
        side = "-from" if direction == "input" else "-to"
        for delay in ("max", "min"):
            lines.append(f"puts \"READBACK {delay}_{name} [worst {delay} {side} {tcl_list(bits)}]\"")
    return "\n".join(lines) + "\n"


def compare(reading, reference):
    if reading is None or reference is None:
        return False
    return abs(reading - reference) <= TOLERANCE_PS


def shown(value, digits=1):
    return "none" if value is None else f"{value:.{digits}f}"


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("views", type=pathlib.Path)
parser.add_argument("figures", type=pathlib.Path)
parser.add_argument("--no-spef", action="store_true", help="development only, the slack comparisons are skipped")
parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "checks" / "views_readback")
options = parser.parse_args()
views = options.views.resolve()
work = options.work.resolve()
work.mkdir(parents=True, exist_ok=True)
skipping = options.no_spef

# FILES
names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_physical.v", f"{DESIGN}_pins.csv"]
names += [f"{DESIGN}_{mode}.sdc" for mode in MODES] + [f"{DESIGN}_{corner}.lib" for corner in PROCESSES]
if not skipping:
    names.append(f"{DESIGN}_rc_nominal.spef")
missing = [name for name in names if not (views / name).is_file()]
figures = {}
for mode in MODES:
    path = options.figures / f"final_{mode}.figures"
    if not path.is_file():
        missing.append(str(path))
        continue
    for line in path.read_text().splitlines():
        if match := re.fullmatch(r"(setup_wns_ps|hold_wns_ps) (-?[0-9.]+)", line.strip()):
            figures[(mode, match[1])] = float(match[2])
report("files", "FAIL" if missing else "PASS",
       f"missing {', '.join(missing)}" if missing else f"{len(names)} views and {len(MODES)} figures files present")
available = {name for name in names if (views / name).is_file()}

setup = (ROOT / "flow" / DESIGN / "setup.tcl").read_text()
flavours = re.search(r"^set vt_flavours \{([^}]*)\}", setup, re.MULTILINE)[1].split()
library_scripts = {}
for corner in PROCESSES:
    library_scripts[corner], error = libraries(corner, flavours)
    if error:
        report(f"libraries {corner}", "FAIL", error)

# LAYOUT AND ABSTRACT
layout_views = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}_pins.csv"]
if all(name in available for name in layout_views):
    python = os.environ.get("PYTHON_EXE", "python3")
    layout_script = pathlib.Path(__file__).resolve().parent / "views_readback_layout.py"
    output, error = run("layout", [python, str(layout_script)] + [str(views / name) for name in layout_views]
                        + [str(PLATFORM / "KLayout" / "asap7.lyp")], work)
    try:
        layout = json.loads(output) if output else None
    except json.JSONDecodeError:
        layout = None
        error = f"unparsed KLayout output, see {work / 'layout.log'}"
    if layout is None:
        report("gds", "FAIL", f"KLayout run failed, {error}")
        report("lef", "FAIL", f"KLayout run failed, {error}")
    else:
        gds = layout["gds"]
        lef = layout["lef"]
        text = "; ".join(gds["problems"] + gds["notes"])
        if "bbox_um" in gds:
            box = gds["bbox_um"]
            text = f"top cell {DESIGN}, {gds['cells']} cells, box {box[2] - box[0]:.3f} by {box[3] - box[1]:.3f} um" \
                   + (f"; {text}" if text else "")
        report("gds", "FAIL" if gds["problems"] else "PASS", text)
        text = "; ".join(lef["problems"][:8] + ([f"{len(lef['problems']) - 8} more"] if len(lef["problems"]) > 8 else []))
        if "size_um" in lef:
            summary = f"macro {DESIGN} {lef['size_um'][0]:.3f} by {lef['size_um'][1]:.3f} um, " \
                      f"{lef.get('signal_pins', 0)} signal pins, VDD {lef.get('VDD_shapes', 0)} and " \
                      f"VSS {lef.get('VSS_shapes', 0)} M9 shapes, OBS on {len(lef.get('obstructed_layers', []))} layers"
            text = summary + (f"; {text}" if text else "")
        report("lef", "FAIL" if lef["problems"] else "PASS", text)
else:
    report("gds", "FAIL", "not read, views missing")
    report("lef", "FAIL", "not read, views missing")

# PORTS
ports = {}
if f"{DESIGN}_pins.csv" in available:
    with open(views / f"{DESIGN}_pins.csv") as handle:
        for row in csv.DictReader(handle):
            if row["direction"] != "inout":
                ports[row["port"]] = row["direction"]
groups = {}
for port, direction in ports.items():
    name = re.sub(r"\[\d+\]$", "", port)
    groups.setdefault(name, (direction, []))[1].append(port)

# NETLIST AND PARASITICS
spef = "" if skipping else f"read_spef {views / f'{DESIGN}_rc_nominal.spef'}\n"
design_ready = all(name in available for name in (f"{DESIGN}.v", f"{DESIGN}_rc_nominal.spef")) or (
    skipping and f"{DESIGN}.v" in available)


def load_design(corner):
    return library_scripts[corner] + (
        "puts \"READBACK section link\"\n"
        f"read_verilog {views / f'{DESIGN}.v'}\n"
        f"link_design {DESIGN}\n"
        "puts \"READBACK section spef\"\n"
        f"{spef}"
        "puts \"READBACK instances [llength [get_cells *]]\"\n")


def design_problems(sections):
    problems = [f"link: {line}" for line in sections.get("link", [])]
    problems += [f"SPEF: {line}" for line in sections.get("spef", [])]
    return problems


# MODES
# Each mode is timed at both corners, setup and hold alike, as the flow's figures take the worst of both.
instances = None
for mode in MODES:
    check = f"sdc {mode}"
    sdc_name = f"{DESIGN}_{mode}.sdc"
    if not design_ready or sdc_name not in available or None in library_scripts.values():
        report(check, "FAIL", "not run, views or libraries missing")
        continue
    text = (views / sdc_name).read_text()
    problems = [f"not plain SDC: {', '.join(plain_problems(text))}"] if plain_problems(text) else []
    propagate, propagated = propagation(text)
    slacks = {}
    for corner in ("slow", "fast"):
        script = load_design(corner) + (
            "puts \"READBACK section sdc\"\n"
            f"read_sdc {views / sdc_name}\n"
            f"{propagate}"
            "puts \"READBACK section timing\"\n"
            "puts \"READBACK setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\"\n"
            "puts \"READBACK hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]\"\n")
        values, sections, error = sta(f"{mode}_{corner}", script, work)
        if error:
            problems.append(f"sta at {corner} failed, {error}")
            continue
        problems += design_problems(sections)
        problems += [f"read_sdc: {line}" for line in sections.get("sdc", [])]
        instances = number(values, "instances")
        for kind in ("setup", "hold"):
            slacks[(corner, kind)] = number(values, kind)
            if slacks[(corner, kind)] is None:
                problems.append(f"unparsed {kind} slack at {corner}, see {work / f'{mode}_{corner}.log'}")
    worst = {}
    for kind in ("setup", "hold"):
        found = [slacks[(corner, kind)] for corner in ("slow", "fast") if slacks.get((corner, kind)) is not None]
        worst[kind] = min(found) if len(found) == 2 else None
    parts = []
    agree = True
    for kind in ("setup", "hold"):
        reference = figures.get((mode, f"{kind}_wns_ps"))
        if reference is None:
            problems.append(f"no {kind}_wns_ps in final_{mode}.figures")
        agree = agree and compare(worst[kind], reference)
        corners_text = ", ".join(f"{corner} {shown(slacks.get((corner, kind)))}" for corner in ("slow", "fast"))
        parts.append(f"{kind} {shown(worst[kind])} ps vs {shown(reference)} ps ({corners_text})")
    text = ", ".join(parts) + f"; {propagated}"
    if problems:
        report(check, "FAIL", text + "; " + "; ".join(problems[:6]))
    elif skipping:
        report(check, "SKIPPED", text + f"; no SPEF, {'within' if agree else 'outside'} {TOLERANCE_PS:.0f} ps")
    else:
        report(check, "PASS" if agree else "FAIL",
               text + ("" if agree else f"; differs from the figures by more than {TOLERANCE_PS:.0f} ps"))

# PHYSICAL NETLIST
# The physical netlist must hold the same instances plus the cells that have no timing view.
if f"{DESIGN}_physical.v" in available and library_scripts["slow"]:
    script = library_scripts["slow"] + (
        "puts \"READBACK section link\"\n"
        f"read_verilog {views / f'{DESIGN}_physical.v'}\n"
        f"link_design {DESIGN}\n"
        "puts \"READBACK section count\"\n"
        "set physical 0\n"
        "foreach cell [get_cells *] {\n"
        f"  if {{[regexp {{^({'|'.join(PHYSICAL_CELLS)})}} [get_property $cell ref_name]]}} {{ incr physical }}\n"
        "}\n"
        "puts \"READBACK instances [llength [get_cells *]]\"\n"
        "puts \"READBACK physical $physical\"\n")
    values, sections, error = sta("physical", script, work)
    if error:
        report("physical netlist", "FAIL", f"sta failed, {error}")
    else:
        total = number(values, "instances")
        physical = number(values, "physical")
        # The macros' Liberty has no supply pins, so their supply connections can't be linked.
        unexpected = [line for line in sections.get("link", [])
                      if not re.search("|".join(PHYSICAL_CELLS), line) and not re.search(r"port (VDD|VSS) not found", line)]
        text = f"{shown(total, 0)} instances, {shown(physical, 0)} of them physical cells, netlist {shown(instances, 0)}"
        if None in (total, physical, instances) or total - physical != instances or unexpected:
            report("physical netlist", "FAIL", text + "".join(f"; {line}" for line in unexpected[:3]))
        else:
            report("physical netlist", "PASS", text)
else:
    report("physical netlist", "FAIL", "not read, views or libraries missing")

# TIMING MODELS
# The ports of each model must match the pin table. The slow and fast models then stand in for the block
# in a wrapper, under the functional SDC's port constraints, against the flat netlist at the same corner.
func_sdc = (views / f"{DESIGN}_func.sdc").read_text() if f"{DESIGN}_func.sdc" in available else None
if func_sdc is not None:
    port_sdc, flat_sdc, counts = boundary_constraints(func_sdc)
    (work / "boundary_ports.sdc").write_text(port_sdc)
    (work / "boundary_flat.sdc").write_text(flat_sdc)
    boundary_propagate, propagated = propagation(port_sdc)
    print(f"readback boundary constraints: {len(port_sdc.splitlines())} port and clock commands, "
          + ", ".join(f"{count} {what}" for what, count in counts.items()))
# An input bit whose model arcs are related to another clock than its input delay's crosses clocks inside
# the block, where set_max_delay -ignore_clock_latency bounds the crossing; the model can't express that
# bound either, so such bits are left out of both sides by name, as the resets are.
def related_clocks(text):
    related = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        found = set(re.findall(r'related_pin : "([^"]+)";', match[2]))
        if found:
            related[match[1]] = found
    return related


input_clocks = {}
for line in commands(func_sdc or ""):
    found = re.match(r"set_input_delay .*-clock \[get_clocks (?:\{([^}]+)\}|(\S+))\].*\[get_ports (?:\{([^}]+)\}|(\S+))\]$", line)
    if found:
        input_clocks.setdefault(found[3] or found[4], set()).add(found[1] or found[2])
slow_model = views / f"{DESIGN}_slow.lib"
model_related = related_clocks(slow_model.read_text()) if slow_model.name in available else {}
crossing = sorted(port for port, clocks in input_clocks.items()
                  if ports.get(port) == "input" and model_related.get(port, clocks) - clocks)
timed_groups = {}
for name, (direction, bits) in groups.items():
    kept = [bit for bit in bits if bit not in crossing]
    if kept:
        timed_groups[name] = (direction, kept)
if crossing:
    for port in crossing:
        print(f"readback boundary constraints: leaves out {port}, whose input delay is on "
              f"{', '.join(sorted(input_clocks[port]))} and whose model arcs are on "
              f"{', '.join(sorted(model_related[port]))}, because {RESET_REASON}")
outputs = sorted(name for name, (direction, bits) in groups.items() if direction == "output")
excluded = {"setup": (EXCLUDED_SETUP, RESET_REASON), "hold": (outputs, OUTPUT_HOLD_REASON)}
for kind, (names, reason) in excluded.items():
    if names:
        print(f"readback boundary constraints: {kind} leaves out {', '.join(names)}, because {reason}")

wrapper = work / "wrapper.v"
declarations = []
connections = []
for name, (direction, bits) in sorted(groups.items()):
    indices = sorted(int(re.search(r"\[(\d+)\]$", bit)[1]) for bit in bits if bit.endswith("]"))
    width = f"[{indices[-1]}:0] " if indices else ""
    declarations.append(f"  {direction} {width}{name};")
    connections.append(f"    .{name}({name})")
wrapper.write_text(f"module {DESIGN}_wrapper ({', '.join(sorted(groups))});\n" + "\n".join(declarations)
                   + f"\n  {DESIGN} block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")

model_values = {}
for corner in PROCESSES:
    check = f"lib {corner}"
    model = views / f"{DESIGN}_{corner}.lib"
    if model.name not in available or not ports:
        report(check, "FAIL", "not read, views missing")
        continue
    script = (
        "puts \"READBACK section model\"\n"
        f"read_liberty {model}\n"
        "puts \"READBACK section ports\"\n"
        f"foreach pin [get_lib_pins */{DESIGN}/*] {{ puts \"READBACK port [get_name $pin] [get_property $pin direction]\" }}\n")
    timed = corner in ("slow", "fast") and func_sdc is not None
    if timed:
        script += (
            "puts \"READBACK section wrapper\"\n"
            f"read_verilog {wrapper}\n"
            f"link_design {DESIGN}_wrapper\n"
            "puts \"READBACK section sdc\"\n"
            f"read_sdc {work / 'boundary_ports.sdc'}\n"
            f"{boundary_propagate}"
            "puts \"READBACK section timing\"\n"
            + slack_queries(timed_groups))
    values, sections, error = sta(f"model_{corner}", script, work)
    if error:
        report(check, "FAIL", f"sta failed, {error}")
        continue
    problems = [f"read_liberty: {line}" for line in sections.get("model", []) if line.startswith("Error")]
    warnings = len(sections.get("model", [])) - len(problems)
    read = {}
    for entry in values.get("port", []):
        name, _, direction = entry.partition(" ")
        read[name] = direction
    wrong = [port for port, direction in ports.items() if read.get(port) != direction]
    absent = [port for port in ports if port not in read]
    if absent:
        problems.append(f"{len(absent)} ports missing, for example {', '.join(absent[:4])}")
    misdirected = [port for port in wrong if port not in absent]
    if misdirected:
        problems.append(f"{len(misdirected)} ports with the wrong direction, for example {', '.join(misdirected[:4])}")
    problems += [f"wrapper: {line}" for line in sections.get("wrapper", []) + sections.get("sdc", [])]
    text = f"{len(ports) - len(absent)} of {len(ports)} ports, {warnings} warnings reading the model"
    if timed:
        model_values[corner] = values
    report(check, "FAIL" if problems else "PASS", text + "".join(f"; {problem}" for problem in problems[:4]))

# BOUNDARY TIMING
for corner, delay, kind in (("slow", "max", "setup"), ("fast", "min", "hold")):
    check = f"boundary {kind}"
    if func_sdc is None or not design_ready or corner not in model_values or not library_scripts[corner]:
        report(check, "FAIL", "not run, views, libraries or the model run missing")
        continue
    script = load_design(corner) + (
        "puts \"READBACK section sdc\"\n"
        f"read_sdc {work / 'boundary_flat.sdc'}\n"
        f"{boundary_propagate}"
        "puts \"READBACK section timing\"\n"
        + slack_queries(timed_groups))
    values, sections, error = sta(f"flat_{corner}", script, work)
    if error:
        report(check, "FAIL", f"sta failed, {error}")
        continue
    problems = design_problems(sections) + [f"read_sdc: {line}" for line in sections.get("sdc", [])]
    differing = []
    unparsed = []
    flat_worst = model_worst = None
    worst_port = "none"
    compared = sorted(name for name in timed_groups if name not in excluded[kind][0])
    for name in compared:
        flat = (values.get(f"{delay}_{name}") or [""])[-1]
        modelled = (model_values[corner].get(f"{delay}_{name}") or [""])[-1]
        if flat == "none" and modelled == "none":
            continue
        if flat == "" or modelled == "":
            unparsed.append(name)
            continue
        if "none" in (flat, modelled):
            differing.append(f"{name} {modelled} vs {flat}")
            continue
        flat, modelled = float(flat), float(modelled)
        if flat_worst is None or flat < flat_worst:
            flat_worst, worst_port = flat, name
        model_worst = modelled if model_worst is None else min(model_worst, modelled)
        if not compare(modelled, flat):
            differing.append(f"{name} {modelled:.1f} vs {flat:.1f}")
    if unparsed:
        problems.append(f"unparsed slacks for {', '.join(unparsed[:4])}, see {work / f'flat_{corner}.log'}")
    text = f"{corner} model {shown(model_worst)} ps vs flat {shown(flat_worst)} ps ({worst_port} worst of " \
           f"{len(compared)} port names)"
    if differing:
        text += f"; {len(differing)} differ by more than {TOLERANCE_PS:.0f} ps: {', '.join(differing[:6])}"
    if problems:
        report(check, "FAIL", text + "; " + "; ".join(problems[:4]))
    elif skipping:
        report(check, "SKIPPED", text + "; no SPEF")
    else:
        report(check, "FAIL" if differing else "PASS", text)

# VERDICT
if failures:
    print("views readback: FAIL")
    sys.exit(1)
if skipping:
    print("views readback: INCOMPLETE")
    sys.exit(1)
print("views readback: PASS")
