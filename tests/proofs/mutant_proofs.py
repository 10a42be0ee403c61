#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# the sign-off mutant build reads the RTL this way, so the cells match its draw
READ_SLANG = ("read_slang --top {top} -j 1 --single-unit --compat vcs --timescale 1ns/1ps "
              "--ignore-timing --ignore-assertions --unroll-limit 100000 -I{rtl} {files}")
PREPARE = """setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
proc
flatten
chformal -remove
delete t:$print t:$scopeinfo
tribuf
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
"""

# Gated flops become enable flops on the root clock. Gates that take a gated
# clock need one round for each level, so three rounds are run.
LOWER = """read_verilog -overwrite {model}
flatten
proc
memory_map
opt_clean
formalff -declockgate
opt_expr -mux_undef
opt_clean
formalff -declockgate
opt_expr -mux_undef
opt_clean
formalff -declockgate
opt_expr -mux_undef
opt_clean
select -assert-none t:$dlatch t:$sr t:$adff t:$adffe t:$aldff t:$mem_v2 t:$memrd_v2 t:$memwr_v2
select -assert-none t:* %x:+[CLK] w:* %i w:{clock} %d
delete t:$scopeinfo
"""

RAM_PINS = ("ce_in", "we_in", "addr_in", "wd_in")
SELECT = "mutant_select"


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def yosys(script_text, folder, name):
    script = folder / f"{name}.ys"
    script.write_text(script_text)
    if run(["yosys", "-q", "-l", f"{name}.log", "-s", script.name], folder / f"{name}.stdout", folder) != 0:
        raise RuntimeError(f"yosys failed, see {folder / (name + '.log')}")


def rtlil_ports(path, module):
    ports = []
    pattern = re.compile(r"^\s*wire (?:width (\d+) )?(?:upto )?(?:offset -?\d+ )?(input|output) \d+ \\(\S+)")
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1] == "\\" + module
        match = pattern.match(line)
        if inside and match:
            ports.append((match.group(3), match.group(2), int(match.group(1) or 1)))
    return ports


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def local(prefix, name):
    return prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)


def module_ports(path, module):
    text = path.read_text()
    match = re.search(r"module\s+" + module + r"\b\s*(?:#\s*\([^()]*\)\s*)?\((.*?)\);", text, re.S)
    if not match:
        raise RuntimeError(f"no module {module} in {path}")
    names = []
    for item in match.group(1).split(","):
        words = re.sub(r"\[.*?\]", " ", item).split()
        if words and words[0] == "input":
            names.append(words[-1])
    if not names:
        raise RuntimeError(f"no inputs found for module {module} in {path}")
    return names


def declaration(direction, width, name):
    size = f" [{width - 1}:0]" if width > 1 else ""
    return f"{direction}{size} {name}"


def environments(case):
    found = case.get("environment", [])
    return found if isinstance(found, list) else [found]


def environment_instance(case, signals):
    lines = []
    check = 1 if case.get("check_environment") else 0
    for number, environment in enumerate(environments(case)):
        module = environment["module"]
        names = module_ports(ROOT / environment["file"], module)
        renamed = environment.get("connect", {})
        connections = []
        for name in names:
            # a list is joined, most significant part first
            parts = renamed.get(name, name)
            parts = parts if isinstance(parts, list) else [parts]
            missing = [part for part in parts if part not in signals]
            if missing:
                raise RuntimeError(f"environment port {name} matches no signal of the proof ({missing[0]})")
            joined = ", ".join(signals[part] for part in parts)
            connections.append(f"    .{name} ({joined if len(parts) == 1 else '{' + joined + '}'})")
        parameter = environment.get("check", check)
        lines += [f"  {module} #(.CHECK({parameter})) environment_{number} (", ",\n".join(connections), "  );"]
    return lines


def assumptions(case, reset):
    clock = local("", case.get("clock", "clk"))
    lines = ["  reg first_cycle = 1'b1;", f"  always @(posedge {clock}) first_cycle <= 1'b0;"]
    lines.append(f"  always @* if (first_cycle) assume ({reset});")
    for name, value in case.get("hold", {}).items():
        lines.append(f"  always @* assume ({local('', name)} == {value});")
    return lines


def miter_wrapper(case, ports, path):
    # registers that may differ between the copies get an input for each
    # copy, and the environment relates them in place of equality
    separate = {f"{name}.{end}" for name in case.get("separate", []) for end in ("q", "d")}
    inputs = [port for port in ports if port[1] == "input" and port[0] != SELECT and port[0] not in separate]
    own = [port for port in ports if port[1] == "input" and port[0] in separate]
    outputs = [port for port in ports if port[1] == "output"]
    lines = ["module proof_top ("]
    declared = [declaration("input", width, local("", name)) for name, _, width in inputs]
    declared += [declaration("input", width, local(copy + "_", name)) for copy in ("original", "mutant") for name, _, width in own]
    lines.append(",\n".join("  " + text for text in declared))
    lines.append(");")
    signals = {name: local("", name) for name, _, _ in inputs}
    for copy in ("original", "mutant"):
        for name, _, width in outputs:
            lines.append("  " + declaration("wire", width, local(copy + "_", name)) + ";")
    for name, _, _ in outputs:
        signals[name] = local("original_", name)
    for copy in ("original", "mutant"):
        for name, _, _ in own + [port for port in outputs if port[0] in separate]:
            signals[f"{copy}:{name}"] = local(copy + "_", name)
    for copy in ("original", "mutant"):
        connections = [f"    .{escaped(name)}({local('', name)})" for name, _, _ in inputs]
        connections += [f"    .{escaped(name)}({local(copy + '_', name)})" for name, _, _ in own]
        connections.append(f"    .{SELECT}(1'b{1 if copy == 'mutant' else 0})")
        connections += [f"    .{escaped(name)}({local(copy + '_', name)})" for name, _, _ in outputs]
        lines.append(f"  unit_design {copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines += environment_instance(case, signals)
    lines += assumptions(case, signals[case.get("reset", "reset")])

    # A bank whose pins match in both copies behaves the same in both, so its
    # read data is a free input that both copies share. Address and data
    # count only while the bank is enabled.
    banks = {}
    for name, _, _ in outputs:
        head, _, pin = name.rpartition(".")
        if pin in RAM_PINS:
            banks.setdefault(head, set()).add(pin)
    for name, _, _ in outputs:
        head, _, pin = name.rpartition(".")
        if (head in banks and pin in RAM_PINS) or name in separate:
            continue
        lines.append(f"  always @* assert ({local('original_', name)} == {local('mutant_', name)});")
    for head, pins in sorted(banks.items()):
        if pins != set(RAM_PINS):
            raise RuntimeError(f"bank {head} lacks some of its pins")
        signal = {pin: (local("original_", f"{head}.{pin}"), local("mutant_", f"{head}.{pin}")) for pin in RAM_PINS}
        enable = signal["ce_in"]
        write = signal["we_in"]
        lines.append(f"  always @* assert ({enable[0]} == {enable[1]});")
        lines.append(f"  always @* if ({enable[0]}) assert ({write[0]} == {write[1]});")
        lines.append(f"  always @* if ({enable[0]}) assert ({signal['addr_in'][0]} == {signal['addr_in'][1]});")
        lines.append(f"  always @* if ({enable[0]} && {write[0]}) assert ({signal['wd_in'][0]} == {signal['wd_in'][1]});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def property_wrapper(case, ports, path):
    inputs = [port for port in ports if port[1] == "input"]
    outputs = [port for port in ports if port[1] == "output"]
    lines = ["module proof_top ("]
    lines.append(",\n".join("  " + declaration("input", width, local("", name)) for name, _, width in inputs))
    lines.append(");")
    signals = {name: local("", name) for name, _, _ in inputs}
    for name, _, width in outputs:
        lines.append("  " + declaration("wire", width, local("design_", name)) + ";")
        signals[name] = local("design_", name)
    connections = [f"    .{escaped(name)}({local('', name)})" for name, _, _ in inputs]
    connections += [f"    .{escaped(name)}({local('design_', name)})" for name, _, _ in outputs]
    lines.append("  unit_design design (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += environment_instance(case, signals)
    lines += assumptions(case, signals[case.get("reset", "reset")])
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def target_cell(dump, connection):
    cells = {}
    name = None
    for line in dump.read_text().splitlines():
        words = line.split()
        if words[:1] == ["cell"]:
            name = words[2]
            cells[name] = []
        elif words[:1] == ["connect"] and name:
            cells[name].append((words[1].lstrip("\\"), " ".join(words[2:])))
    if connection:
        port, signal = connection
        cells = {cell: ports for cell, ports in cells.items() if (port, signal) in ports}
    if len(cells) != 1:
        raise RuntimeError(f"the mutation selects {len(cells)} cells, not one")
    return next(iter(cells))


def build(case, folder, source, files):
    rtl = folder / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(source, rtl)
    sources = " ".join(str(rtl / path) for path in files)
    read_slang = READ_SLANG.format(top=case["unit"], rtl=rtl, files=sources)
    if case.get("cut"):
        read_slang = read_slang.replace("read_slang ", "read_slang --best-effort-hierarchy ", 1)
    read = [f"read_verilog -sv -lib {HERE / 'blackboxes.v'}", read_slang]

    # the design as the mutant build reads it, and the mutated cell
    prepared = "\n".join(read) + "\n"
    # units outside the property drive free values
    for instance in case.get("cut", []):
        prepared += f"select -assert-count 1 {case['unit']}/{instance}\ncutpoint {case['unit']}/{instance}\n"
    exposed = "expose " + " ".join(f"w:{name}" for name in case.get("expose", [])) + "\n"
    if case.get("cut"):
        # the signals under test are kept before the free units' loads go
        prepared += PREPARE.replace("flatten\n", "flatten\nmemory_map\n" + exposed, 1)
    else:
        prepared += PREPARE
    if "mutation" in case:
        prepared += f"select -set target {case['mutation']['select']}\n"
        if "connection" not in case["mutation"]:
            prepared += "select -assert-count 1 @target\n"
        prepared += "tee -q -o target.txt dump @target\n"
    prepared += "write_rtlil prepared.il\n"
    yosys(prepared, folder, "prepare")

    # The mutation is switched by an input, so both copies of the miter are
    # one netlist and their registers keep the same names.
    script = "read_rtlil prepared.il\n"
    if "mutation" in case:
        mutation = case["mutation"]
        cell = target_cell(folder / "target.txt", mutation.get("connection"))
        script += (f"mutate -mode {mutation['mode']} -module {case['unit']} -cell {cell} "
                   f"-port \\{mutation['port']} -portbit {mutation['bit']} -ctrl {SELECT} 1 1\n")
    script += LOWER.format(model=HERE / "clock_gate_model.v", clock=case.get("clock", "clk"))
    script += "expose -evert t:fakeram7_64x256\n"
    if case.get("expose") and not case.get("cut"):
        script += exposed
    script += "setundef -zero -init\nopt_clean\n"
    # Each register becomes an input that both copies share and an output
    # for its next value, which the miter compares. What is proved is the
    # induction step of "every register of the mutant equals its twin", for
    # every state. The base holds because both copies start from the same
    # zero state.
    if case.get("method") == "correspondence":
        script += "dffunmap\nexpose -evert-dff t:$dff\nopt_clean\n"
        script += "select -assert-none t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$ff t:$anyinit\n"
    script += f"rename {case['unit']} unit_design\nwrite_rtlil design.il\n"
    yosys(script, folder, "lower")
    ports = rtlil_ports(folder / "design.il", "unit_design")
    if "mutation" in case:
        miter_wrapper(case, ports, folder / "proof_top.v")
    else:
        property_wrapper(case, ports, folder / "proof_top.v")


def prove(case, folder, timeout):
    engines = case.get("engines", ["smtbmc yices"])
    sources = ["design.il", "proof_top.v"]
    files = sorted({environment["file"] for environment in environments(case)} | set(case.get("sources", [])))
    sources += [str(ROOT / name) for name in files]
    depth = case.get("depth", 1 if case.get("method") == "correspondence" else 20)
    lines = ["[options]", "mode prove", f"depth {depth}", f"timeout {timeout}", "", "[engines]"]
    lines += engines + ["", "[script]"]
    lines.append("read_rtlil design.il")
    lines.append("read_verilog -formal proof_top.v")
    for name in files:
        lines.append(f"read_verilog -formal {Path(name).name}")
    lines += ["prep -flatten -top proof_top", "", "[files]"]
    lines += [str(folder / name) if not name.startswith("/") else name for name in sources]
    (folder / "proof.sby").write_text("\n".join(lines) + "\n")
    started = time.monotonic()
    run(["sby", "-f", "proof.sby"], folder / "sby.log", folder)
    seconds = time.monotonic() - started
    status_file = folder / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    return status, seconds


def counterexample(folder):
    failures = []
    for line in (folder / "sby.log").read_text().splitlines():
        match = re.search(r"summary:\s+failed assertion \S+ at (\S+?):(\d+)\.\S*(?: step (\d+))?", line)
        if match:
            failures.append(match.groups())
    if not failures:
        return "no failed assertion reported"
    source, number, step = failures[0]
    path = folder / source if (folder / source).exists() else ROOT / "tests/proofs" / source
    text = path.read_text().splitlines()[int(number) - 1].strip() if path.exists() else source
    traces = sorted((folder / "proof").glob("engine_*/trace*.vcd"))
    where = f"step {step}" if step else "the induction step"
    return f"'{text}' fails at {where}, trace {traces[0] if traces else 'missing'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(ROOT / "tests/cases/mutant_proofs.json"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--build", default=str(ROOT / "build/proofs"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    # design files are named from the root, and read here inside the RTL folder
    source = Path(arguments.rtl).resolve()
    design = json.loads(Path(arguments.design).read_text())
    files = [(ROOT / name).resolve().relative_to(source) for name in design["files"]]
    cases = json.loads(Path(arguments.cases).read_text())
    missed = 0
    ran = 0
    for case in cases:
        if arguments.only and case["name"] not in arguments.only:
            continue
        ran += 1
        folder = Path(arguments.build).resolve() / case["name"]
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        try:
            build(case, folder, source, files)
            status, seconds = prove(case, folder, arguments.timeout)
        except RuntimeError as error:
            status, seconds = "ERROR", 0.0
            print(f"{case['name']}: {error}")
        role = case["role"]
        subject = f"{role} {case['name']} ({case['unit']}: {case['change']})"

        # a failed induction step of the register correspondence is a
        # counterexample to it, though perhaps not a reachable one
        stepped = case.get("method") == "correspondence" and status == "UNKNOWN" \
            and any((folder / "proof").glob("engine_*/trace_induct.vcd"))
        if stepped:
            status = "FAIL"
        if role == "control":
            if status == "FAIL":
                print(f"{subject}: fails as expected, {counterexample(folder)}, {seconds:.0f} s")
            else:
                print(f"{subject}: MISS, expected a counterexample, got {status}, {seconds:.0f} s")
                missed += 1
        elif status == "PASS":
            print(f"{subject}: PROVED, {case['claim']}, {seconds:.0f} s")
        elif status == "FAIL":
            print(f"{subject}: FAILED, {counterexample(folder)}, {seconds:.0f} s")
            missed += 1
        else:
            print(f"{subject}: UNDECIDED ({status}), {seconds:.0f} s")
            missed += 1
    if ran == 0:
        print("no proof matches the selection")
        return 1
    print(f"mutant proofs: {ran - missed} of {ran} as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
