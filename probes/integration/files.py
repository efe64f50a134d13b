import hashlib
import json
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "bist")


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def read(path):
    need(path.is_file(), f"{path} is missing")
    text = path.read_text(errors="replace")
    need(text.strip(), f"{path} is empty")
    return text


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_bytes(first, second):
    need(first.is_file(), f"{first} is missing")
    need(second.is_file(), f"{second} is missing")
    return subprocess.run(["cmp", "-s", str(first), str(second)]).returncode == 0


def one(pattern, text, where):
    found = re.findall(pattern, text, re.MULTILINE)
    need(len(found) == 1, f"{where}: expected one line matching /{pattern}/, found {len(found)}")
    return found[0]


def sections(load_log):
    # load.log is the hand-off's log lines grouped under "== logs/NAME.log"
    parts = {}
    name = None
    for line in read(load_log).splitlines():
        heading = re.match(r"^== (?:logs/)?(\S+?)(?:\.log)?$", line)
        if heading:
            name = heading[1]
            need(name not in parts, f"{load_log}: section {name} appears twice")
            parts[name] = []
        elif name is not None:
            parts[name].append(line)
    for name, lines in parts.items():
        for line in lines:
            need(not re.match(r"^(Error|\[ERROR)", line), f"{load_log}: {name}: {line}")
    return {name: "\n".join(lines) for name, lines in parts.items()}


def section(parts, name, load_log):
    need(name in parts, f"{load_log} has no section for logs/{name}.log")
    need(parts[name].strip(), f"{load_log}: section {name} is empty")
    return parts[name]


def figure(figures, key, where):
    need(key in figures, f"{where} has no figure {key}")
    value = figures[key]
    need(isinstance(value, (int, float)), f"{where}: {key} is not a number ({value!r})")
    return float(value)


def item(checks, check, name, where):
    need(check in checks, f"{where} has no {check} check")
    texts = [entry.get("text", "") for entry in checks[check].get("items", []) if entry.get("name") == name]
    need(len(texts) == 1, f"{where}: the {check} check has no single item {name}")
    return texts[0]


def run(build, signoff_name, database):
    signoff = build / "signoff" / signoff_name
    handoff = build / "handoff"
    need(database.startswith("build/") and database.endswith(".odb"),
         f"database {database} should be a build/....odb path")
    stage = database[len("build/"):-len(".odb")]
    odb = build / f"{stage}.odb"
    gds = build / f"{stage}.gds"
    need(odb.is_file(), f"{odb} is missing")

    # sign-off run and database
    report_path = signoff / "report.json"
    try:
        report = json.loads(read(report_path))
    except ValueError as error:
        raise Missing(f"{report_path}: {error}")
    for key in ("verdict", "figures", "checks", "inputs"):
        need(key in report, f"{report_path} has no {key}")
    figures, checks = report["figures"], report["checks"]
    need(database in report["inputs"], f"the sign-off run in {signoff} did not read {database}")
    digest = sha256(odb)
    need(digest == report["inputs"][database], f"{odb} changed after the sign-off run in {signoff}")
    print(f"run: sign-off {signoff_name} verdict {report['verdict']}, read {database} (sha256 {digest[:12]})")
    clone = build.parent / "clone"
    if (clone / ".git").exists() and (clone / "build").resolve() == build.resolve():
        commit = subprocess.run(["git", "-C", str(clone), "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True)
        need(commit.returncode == 0, f"{clone}: no commit ({commit.stderr.strip()})")
        print(f"run: the clone beside the build folder is at commit {commit.stdout.strip()}")
    else:
        print(f"run: no clone beside {build} builds into it, so the commit is not known")

    # hand-off of the same database and sign-off run
    for corner in CORNERS:
        need(same_bytes(handoff / f"bitonto_itc_{corner}.spef", signoff / "parasitics" / f"{corner}.spef"),
             f"{handoff}/bitonto_itc_{corner}.spef is not sign-off's {corner} parasitics")
    need(same_bytes(handoff / "bitonto_itc.gds", gds), f"{handoff}/bitonto_itc.gds is not {gds}")
    for mode in MODES:
        for corner in CORNERS:
            sdc = handoff / f"bitonto_itc_{mode}_{corner}.sdc"
            head = "\n".join(read(sdc).splitlines()[:2])
            need(f"netlist of {database} " in head, f"{sdc} was not written from {database}")
    print(f"run: hand-off SPEF, GDS and SDCs are those of {database} and {signoff_name}")

    load_log = handoff / "load.log"
    parts = sections(load_log)
    started = int(subprocess.run(["stat", "-c", "%W", str(handoff)], capture_output=True, text=True).stdout or 0)
    need(started > 0, f"{handoff}: the file system gives no creation time")
    minutes = (load_log.stat().st_mtime - started) / 60
    threads = one(r"^\[INFO ORD-0030\] Using (\d+) thread", read(handoff / "logs" / "views.log"), "logs/views.log")
    print(f"run: hand-off built in {minutes:.1f} min, from {datetime.fromtimestamp(started, timezone.utc):%H:%M} UTC,"
          f" openroad on {threads} threads")

    # views loaded
    top = section(parts, "lef_top", load_log)
    width, height, kind = one(r"^handoff: abstract bitonto_itc (\S+) x (\S+) um, class (\S+)$", top, "lef_top")
    pins = one(r"^handoff: abstract (\d+) signal pins, obstructions on (.*)$", top, "lef_top")
    straps = {}
    for net in ("VDD", "VSS"):
        straps[net] = one(rf"^handoff: abstract {net} \w+ pin shapes M8 (\d+) M9 (\d+)$", top, "lef_top")
    views = section(parts, "views", load_log)
    for net in ("VDD", "VSS"):
        for layer, count in zip(("M8", "M9"), straps[net]):
            written = one(rf"^handoff: {net} pin holds (\d+) straps on {layer}$", views, "views")
            need(written == count, f"{net} {layer}: {written} straps written, {count} in the abstract")
    print(f"views: abstract {width} x {height} um, class {kind}, {pins[0]} signal pins, obstructions on {pins[1]}")
    print(f"views: abstract VDD pin M8 {straps['VDD'][0]} and M9 {straps['VDD'][1]} straps,"
          f" VSS pin M8 {straps['VSS'][0]} and M9 {straps['VSS'][1]}")

    linked = r"^handoff: build/handoff/{} linked as bitonto_itc: (\d+) instances \(([^)]*)\), (\d+) nets, (\d+) ports$"
    for name, netlist in (("lef_logic", "bitonto_itc.v"), ("lef_physical", "bitonto_itc_physical.v")):
        count, kinds, nets, ports = one(linked.format(re.escape(netlist)), section(parts, name, load_log), name)
        kinds = dict(zip(kinds.split()[0::2], map(int, kinds.split()[1::2])))
        ties = sum(value for key, value in kinds.items() if key.startswith("CORE_TIE"))
        print(f"views: {netlist} {count} instances ({kinds.get('BLOCK', 0)} macros, {ties} tie cells,"
              f" {kinds.get('CORE_SPACER', 0)} fill, {kinds.get('CORE_WELLTAP', 0)} taps), {nets} nets, {ports} ports")

    spef = {}
    for corner in CORNERS:
        text = section(parts, f"spef_{corner}", load_log)
        unannotated = one(r"^Found (\d+) unannotated drivers\.$", text, f"spef_{corner}")
        partial = one(r"^Found (\d+) partially unannotated drivers\.$", text, f"spef_{corner}")
        one(rf"^handoff: build/handoff/bitonto_itc_{corner}\.spef (annotates every driver with a load)$",
            text, f"spef_{corner}")
        spef[corner] = one(rf"^handoff: func {corner} setup WNS (\S+) ps, hold WNS (\S+) ps,"
                           r" mean register clock arrival (\S+) ps$", text, f"spef_{corner}")
        print(f"views: SPEF {corner} every driver with a load annotated, {unannotated} unannotated"
              f" and {partial} partially unannotated drivers")

    setup_ss = figure(figures, "setup_slack_func_SS_ns", report_path) * 1000
    hold_ff = figure(figures, "hold_slack_func_FF_ns", report_path) * 1000
    written = {}
    for corner in ("SS", "FF"):
        written[corner] = one(rf"^handoff: func {corner} write session setup WNS (\S+) ns, hold WNS (\S+) ns$",
                              section(parts, f"sdc_func_{corner}", load_log), f"sdc_func_{corner}")
    print(f"views: func.sdc in OpenSTA without the LEFs setup {spef['SS'][0]} ps at SS, hold {spef['FF'][1]} ps at FF")
    print(f"views: func.sdc in OpenROAD with the LEFs setup {float(written['SS'][0]) * 1000:.3f} ps at SS,"
          f" hold {float(written['FF'][1]) * 1000:.3f} ps at FF")
    print(f"views: sign-off setup {setup_ss:.3f} ps at SS, hold {hold_ff:.3f} ps at FF")
    print(f"views: without the LEFs setup at SS reads {float(spef['SS'][0]) - setup_ss:+.1f} ps against sign-off")

    for corner in CORNERS:
        text = section(parts, f"lib_{corner}", load_log)
        model = one(rf"^handoff: build/handoff/bitonto_itc_{corner}\.lib linked under bitonto_itc_top: (\S+), (\d+) pins$",
                    text, f"lib_{corner}")
        print(f"views: Liberty model {corner} linked as {model[0]}, {model[1]} pins")

    # read-back
    readback_path = handoff / "readback.txt"
    readback = read(readback_path)
    rows = re.findall(r"^(func|shift|bist)\s+(SS|TT|FF)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\S+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\S+$",
                      readback, re.MULTILINE)
    need(len(rows) == 9 and len({row[:2] for row in rows}) == 9, f"{readback_path}: expected 9 mode and corner rows")
    verdict = one(r"^PASS: handoff read-back: (\d+) modes and corners within (\S+) ps of sign-off"
                  r" \(largest difference (\S+) ps\)$", readback, str(readback_path))
    need("== readback.txt\n" + readback.strip() in read(load_log), f"{load_log} does not hold {readback_path}")
    for mode in MODES:
        for corner in CORNERS:
            row = next(row for row in rows if row[:2] == (mode, corner))
            for check, signed in (("setup", row[2]), ("hold", row[4])):
                value = figure(figures, f"{check}_slack_{mode}_{corner}_ns", report_path) * 1000
                need(abs(value - float(signed)) < 0.0005,
                     f"{readback_path}: {mode} {corner} {check} {signed} ps is not report.json's {value:.3f} ps")
            print(f"readback: {mode} {corner} setup {row[2]} / {row[3]} ps, hold {row[4]} / {row[5]} ps"
                  " (sign-off / hand-off)")
    print(f"readback: PASS, {verdict[0]} modes and corners within {verdict[1]} ps, largest difference {verdict[2]} ps")

    # static drop at the peak
    for net in ("VDD", "VSS"):
        text = item(checks, "ir", f"drop/{net}", report_path)
        percent, millivolts, node = one(r"^(\S+) % \(at most [^)]*\), (\S+) mV at (.*)$", text, f"ir drop/{net}")
        print(f"drop: {net} at the peak {percent}% ({millivolts} mV) at {node}")

    # scan flops and chains
    netlist = read(handoff / "bitonto_itc.v")
    flops = re.findall(r"^\s*(SDF\w+?)_ASAP7_75t_\w+\s", netlist, re.MULTILINE)
    need(flops, f"{handoff}/bitonto_itc.v holds no scan flop")
    kinds = {name: flops.count(name) for name in sorted(set(flops))}
    print(f"scan: {len(flops)} scan flops in bitonto_itc.v ("
          + ", ".join(f"{name} {count}" for name, count in kinds.items()) + ")")
    tables = []
    for script in sorted(build.glob("**/scan_flush/netlist.tcl")):
        match = re.match(r"read_db \{(.*)\}", read(script))
        if match and Path(match[1]).resolve() == odb.resolve():
            tables.append(script.parent)
    need(len(tables) == 1, f"{build}: {len(tables)} scan flush folders read {database}, expected one")
    flush = tables[0]
    one(r"^(PASS: scan flush: .*)$", read(flush / "simulation.log"), f"{flush}/simulation.log")
    chains = {}
    for number, line in enumerate(read(flush / "chains.txt").splitlines(), 1):
        fields = line.split()
        need(len(fields) >= 2 and fields[0].isdigit() and fields[1].isdigit(),
             f"{flush}/chains.txt:{number}: cannot read {line!r}")
        chains[int(fields[0])] = int(fields[1])
    need(sorted(chains) == list(range(len(chains))), f"{flush}/chains.txt does not number its chains from 0")
    lengths = [chains[index] for index in range(len(chains))]
    need(sum(lengths) == len(flops),
         f"{flush}/chains.txt holds {sum(lengths)} flops, bitonto_itc.v {len(flops)} scan flops")
    print(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all"
          f" ({flush.relative_to(build)}/chains.txt, flush passed)")
    print(f"scan: flops by chain from chain 0, {' '.join(map(str, lengths))}")

    # mean register clock arrival
    for corner in CORNERS:
        ideal = one(rf"^handoff: {corner} mean register clock arrival (\S+) ps after the clk pin$",
                    section(parts, f"model_{corner}", load_log), f"model_{corner}")
        driven = figure(figures, f"clock_arrival_clk_func_{corner}_ns", report_path) * 1000
        print(f"arrival: {corner} ideal edge {ideal} ps, BUFx4 as sign-off {driven:.1f} ps"
              f" (OpenSTA without the LEFs {spef[corner][2]} ps)")

    # reference register of the port budgets
    for corner in CORNERS:
        chosen = {}
        for mode in MODES:
            sdc = handoff / f"bitonto_itc_{mode}_{corner}.sdc"
            found = set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", read(sdc)))
            need(len(found) == 1, f"{sdc}: {len(found)} reference pins, expected one")
            chosen[mode] = found.pop()
        if len(set(chosen.values())) == 1:
            print(f"reference: {corner} {chosen['func']} in func, shift and bist")
        else:
            for mode in MODES:
                print(f"reference: {corner} {chosen[mode]} in {mode} only")

    # power over the drain window
    print(f"power: {figure(figures, 'power_mw', report_path):.2f} mW at SS over"
          f" {figure(figures, 'bench_drain_start_ns', report_path):.1f} to"
          f" {figure(figures, 'bench_drain_end_ns', report_path):.1f} ns,"
          f" {item(checks, 'power', 'total', report_path)}")
    print("power: " + ", ".join(f"{name} {figure(figures, key, report_path):.3f}" for name, key in (
        ("clock", "clock_power_mw"), ("registers", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw"),
        ("leakage", "leakage_power_mw"))) + " mW")


def main():
    if len(sys.argv) != 4:
        print("usage: files.py BUILD SIGNOFF_NAME DB", file=sys.stderr)
        return 2
    try:
        run(Path(sys.argv[1]), sys.argv[2], sys.argv[3])
    except Missing as error:
        print(f"FAIL: figures: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
