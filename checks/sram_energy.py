#!/usr/bin/env python3
"""Supply energy per clock cycle of the SRAM macros, from the kit's transistor netlists."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MACROS = {
    "sky130_sram_1kbyte_1rw1r_32x256_8": "256x32",
    "sky130_sram_2kbyte_1rw1r_32x512_8": "512x32",
}
SUPPLY = 1.8
PERIOD = 1e-9 / 0.078
SLEW = 0.15e-9
FIRST_EDGE = 1e-9
WARMUP_CYCLES = 2
MEASURED_CYCLES = 2

# Gear at a 20 ps step bound lands within 0.4 % of a 5 ps bound on the idle charge
MAX_STEP = "20p"

# Cases as (name, clocked ports, state, selected port)
CASES = [
    ("leakage", (), "no clock", None),
    ("idle0", (0,), "idle", None),
    ("idle1", (1,), "idle", None),
    ("idle01", (0, 1), "idle", None),
    ("read0", (0,), "read", 0),
    ("read1", (1,), "read", 1),
    ("write0", (0,), "write", 0),
]

# Nets from the control blocks and flops into the bank
BANK_INPUTS = re.compile(r"^(s_en\d|w_en\d|p_en_bar\d|wl_en\d|a\d\[\d+\]|bank_din0\[\d+\]|bank_wmask0\[\d+\])$")


def fail(message):
    print(f"sram energy: {message}", file=sys.stderr)
    sys.exit(1)


# Netlist hierarchy
def read_subcircuits(netlist):
    subcircuits = {}
    current = None
    for line in netlist.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = words[1].lower()
            subcircuits[current] = {"pins": words[2:], "instances": []}
        elif keyword.startswith(".ends"):
            current = None
        elif current and keyword.startswith("x"):
            nodes = [word for word in words[1:] if "=" not in word]
            subcircuits[current]["instances"].append((keyword, nodes[-1].lower(), nodes[:-1]))
    return subcircuits


def instance_paths(subcircuits, top, wanted, prefix):
    paths = []
    for name, master, _ in subcircuits[top]["instances"]:
        if master == wanted:
            paths.append(f"{prefix}.{name}")
        elif master in subcircuits:
            paths.extend(instance_paths(subcircuits, master, wanted, f"{prefix}.{name}"))
    return paths


def node_name(pin):
    return re.sub(r"\[(\d+)\]", r"_\1", pin)


# Sources
def stimulus(case, pins):
    _, clocked, state, selected = case
    half = PERIOD / 2
    high = {"csb0", "csb1", "web0"}
    toggling = set()
    if state in ("read", "write"):
        high.discard(f"csb{selected}")
    if state == "read":
        toggling.update(pin for pin in pins if pin.startswith(f"addr{selected}["))
    if state == "write":
        high.discard("web0")
        high.update(pin for pin in pins if pin.startswith("wmask0["))
        toggling.update(pin for pin in pins if pin.startswith("din0["))

    lines = []
    for port in (0, 1):
        if port in clocked:
            lines.append(f"Vclk{port} clk{port} 0 PULSE(0 {SUPPLY} {FIRST_EDGE:.4e} {SLEW:.4e} {SLEW:.4e} "
                         f"{half - SLEW:.4e} {PERIOD:.4e})")
        elif state == "no clock":
            # One edge loads csb into the control flops, whose slave latches can otherwise
            # start at mid-rail and hold a word line or a crowbar current on.
            lines.append(f"Vclk{port} clk{port} 0 PWL(0 0 {FIRST_EDGE:.4e} 0 {FIRST_EDGE + SLEW:.4e} {SUPPLY} "
                         f"{FIRST_EDGE + half:.4e} {SUPPLY} {FIRST_EDGE + half + SLEW:.4e} 0)")
        else:
            lines.append(f"Vclk{port} clk{port} 0 0")

    # Changing inputs move at the falling edge, half a cycle clear of the capture edge
    change = FIRST_EDGE + half
    for pin in pins:
        if pin in ("clk0", "clk1", "vccd1", "vssd1") or pin.startswith("dout"):
            continue
        node = node_name(pin)
        if pin in toggling:
            lines.append(f"V{node} {node} 0 PULSE(0 {SUPPLY} {change:.4e} {SLEW:.4e} {SLEW:.4e} "
                         f"{PERIOD - SLEW:.4e} {2 * PERIOD:.4e})")
        else:
            lines.append(f"V{node} {node} 0 {SUPPLY if pin in high else 0}")
    return lines


# Circuits
def macro_lines(macro, pins, subcircuits):
    lines = ["Xsram " + " ".join(node_name(pin) for pin in pins) + f" {macro}", ""]

    # Without a nodeset the operating point leaves every bit cell at its metastable point,
    # which draws microamperes of crowbar current per cell.
    cells = instance_paths(subcircuits, macro, "sky130_fd_bd_sram__openram_dp_cell", "xsram")
    if not cells:
        fail(f"{macro} has no bit cells")
    lines += [f".nodeset v({cell}.q)=0 v({cell}.q_bar)={SUPPLY}" for cell in cells]
    return lines, []


def control_lines(macro, subcircuits):
    instances = subcircuits[macro]["instances"]
    masters = [master for _, master, _ in instances]
    if masters.count("bank") != 1 or not {"control_logic_rw", "control_logic_r"} <= set(masters):
        fail(f"{macro} is not one bank with its control blocks and flops")

    lines = []
    watched = set()
    for name, master, nodes in instances:
        if master == "bank":
            watched.update(node for node in nodes if BANK_INPUTS.match(node))
        else:
            lines.append(f"{name} " + " ".join(node_name(node) for node in nodes) + f" {master}")

    # The replica bit lines rest at the supply while no port is selected
    lines += [f"Vrbl_bl0 rbl_bl0 0 {SUPPLY}", f"Vrbl_bl1 rbl_bl1 0 {SUPPLY}"]
    return lines, sorted(node_name(node) for node in watched)


def write_deck(path, macro, netlist, models, case, subcircuits, method):
    pins = subcircuits[macro]["pins"]
    if method == "macro":
        circuit, watched = macro_lines(macro, pins, subcircuits)
    else:
        circuit, watched = control_lines(macro, subcircuits)
    start = FIRST_EDGE + WARMUP_CYCLES * PERIOD - 0.5e-9
    stop = start + MEASURED_CYCLES * PERIOD
    window = f"from={start:.6e} to={stop:.6e}"
    high_phase = f"from={start:.6e} to={start + PERIOD / 2:.6e}"

    lines = [
        f"* {macro} {case[0]}, {method}",
        f".lib {models} tt",
        f".include {netlist}",
        ".temp 25",
        # Gear integration, because the trapezoidal rule rings on the supply current at rest
        # by tens of microamperes and spoils the leakage charge.
        ".option reltol=1e-4 method=gear",
        "",
        f"Vvdd vccd1 0 {SUPPLY}",
        "Vvss vssd1 0 0",
        *stimulus(case, pins),
        "",
        *circuit,
        "",
        ".save i(Vvdd) i(Vclk0) i(Vclk1) " + " ".join(f"v({node})" for node in watched),
        f".tran {MAX_STEP} {stop + 0.1e-9:.4e} 0 {MAX_STEP}",
        f".measure tran charge_vdd INTEG i(Vvdd) {window}",
        f".measure tran charge_clk0 INTEG i(Vclk0) {high_phase}",
        f".measure tran charge_clk1 INTEG i(Vclk1) {high_phase}",
        *(f".measure tran swing_{node} PP v({node}) {window}" for node in watched),
        ".end",
    ]
    path.write_text("\n".join(lines) + "\n")


# Runs
MEASURE_LINE = re.compile(r"^\s*([a-z]\w*)\s*=\s*(\S+)(?:\s+from=\s*(\S+)\s+to=\s*(\S+))?", re.IGNORECASE)
MEASURE_CARD = re.compile(r"^\.measure\s+tran\s+(\w+)\s.*\sfrom=(\S+)\s+to=(\S+)", re.IGNORECASE)
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)(e[-+]?\d+)?$", re.IGNORECASE)


def number(text):
    return float(text) if text and NUMBER.match(text) else None


def parse_log(deck, log):
    windows = {}
    for line in deck.read_text().splitlines():
        card = MEASURE_CARD.match(line)
        if card:
            window = (number(card.group(2)), number(card.group(3)))
            if None in window:
                raise RuntimeError(f"{deck}: {card.group(1)} has an unreadable window")
            windows[card.group(1).lower()] = window
    values = {}
    for line in log.read_text(errors="replace").splitlines():
        match = MEASURE_LINE.match(line)
        if not match or match.group(1).lower() not in windows:
            continue
        name = match.group(1).lower()
        value, start, stop = (number(text) for text in match.group(2, 3, 4))
        if value is None:
            raise RuntimeError(f"{log}: {name} reads '{match.group(2)}'")

        # A window outside the run still prints a value (zero), with a start of nan
        if start is None or stop is None or max(abs(start - windows[name][0]), abs(stop - windows[name][1])) > 1e-12:
            raise RuntimeError(f"{log}: {name} covers {match.group(3)} to {match.group(4)}, not the deck's window")
        values[name] = value
    missing = [name for name in windows if name not in values]
    if not windows:
        raise RuntimeError(f"{deck}: no measure")
    if missing:
        more = f" and {len(missing) - 3} more" if len(missing) > 3 else ""
        raise RuntimeError(f"{log}: no value for {', '.join(missing[:3])}{more}")
    return values


def run_deck(deck, timeout):
    log = deck.with_suffix(".log")
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    began = time.monotonic()
    try:
        with log.open("w") as output:
            result = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, stdout=output,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{deck}: ngspice ran past {timeout} s")
    seconds = time.monotonic() - began
    if result.returncode != 0:
        raise RuntimeError(f"{deck}: ngspice exits with {result.returncode}, see {log}")
    return parse_log(deck, log), seconds


def check_swings(deck, case, values):
    moving = [name[6:] for name, value in values.items() if name.startswith("swing_") and value > 0.1 * SUPPLY]
    if case[2] in ("idle", "no clock") and moving:
        raise RuntimeError(f"{deck}: bank inputs switch with both chip selects high ({', '.join(moving)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"), type=Path)
    parser.add_argument("--method", choices=("control", "macro"), default="control",
                        help="control: every block but the bank, idle and leakage only")
    parser.add_argument("--jobs", default=7, type=int)
    parser.add_argument("--timeout", default=3600, type=int)
    parser.add_argument("--macro", action="append", choices=list(MACROS))
    parser.add_argument("--case", action="append", choices=[case[0] for case in CASES])
    parser.add_argument("--parse", nargs=2, type=Path, metavar=("DECK", "LOG"), help="parse one finished run")
    args = parser.parse_args()

    if args.parse:
        try:
            print(parse_log(*args.parse))
        except (RuntimeError, OSError) as error:
            fail(str(error))
        return
    if not args.out:
        fail("--out is needed to run")

    models = args.pdk_root / "sky130A/libs.tech/combined/sky130.lib.spice"
    kit = args.pdk_root / "sky130A/libs.ref/sky130_sram_macros/spice"
    if not models.is_file():
        fail(f"{models} is missing")
    try:
        version = subprocess.run(["ngspice", "--version"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"ngspice does not run ({error})")
    version_line = next((line.strip("* ") for line in version.stdout.splitlines() if "ngspice-" in line), None)
    if version.returncode != 0 or not version_line:
        fail("ngspice gives no version")

    # The control blocks alone cannot read or write
    cases = [case for case in CASES if not args.case or case[0] in args.case]
    if args.method == "control":
        cases = [case for case in cases if case[2] in ("idle", "no clock")]
    if not cases:
        fail(f"no case to run with --method {args.method}")

    # Decks
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / ".spiceinit").write_text("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")
    macros = args.macro or list(MACROS)
    decks = []
    for macro in macros:
        netlist = kit / f"{macro}.spice"
        if not netlist.is_file():
            fail(f"{netlist} is missing")
        subcircuits = read_subcircuits(netlist)
        if macro not in subcircuits:
            fail(f"{netlist} does not define {macro}")
        for case in cases:
            deck = args.out / f"{MACROS[macro]}_{case[0]}_{args.method}.sp"
            write_deck(deck, macro, netlist, models, case, subcircuits, args.method)
            decks.append((macro, case, deck))

    # Simulation
    jobs = max(1, min(args.jobs, 8))
    print(f"sram energy: {len(decks)} decks, {jobs} at a time, {version_line}", flush=True)
    results = {}
    errors = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {deck: (case, pool.submit(run_deck, deck, args.timeout)) for _, case, deck in decks}
        for deck, (case, future) in futures.items():
            try:
                results[deck] = future.result()
                check_swings(deck, case, results[deck][0])
            except RuntimeError as error:
                errors.append(str(error))
    for error in errors:
        print(f"sram energy: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)

    # Table
    rows = [f"{version_line}, {args.method} method, tt, {SUPPLY} V, 25 C, {1e-6 / PERIOD:.0f} MHz, "
            "netlist without parasitics, so every figure is an estimate",
            f"{'macro':8} {'clocks':10} {'state':9} {'vccd1 pJ':>9} {'dynamic pJ':>10} {'clk pin pJ':>10} {'run s':>6}"]
    for macro in macros:
        leakage = next((results[deck][0]["charge_vdd"] for name, case, deck in decks
                        if name == macro and case[0] == "leakage"), None)
        for name, case, deck in decks:
            if name != macro:
                continue
            values, seconds = results[deck]
            energy = -SUPPLY * values["charge_vdd"] / MEASURED_CYCLES * 1e12
            dynamic = "-" if leakage is None else f"{energy + SUPPLY * leakage / MEASURED_CYCLES * 1e12:.3f}"
            clock_pin = -SUPPLY * (values["charge_clk0"] + values["charge_clk1"]) * 1e12
            clocks = "+".join(f"clk{port}" for port in case[1]) or "none"
            rows.append(f"{MACROS[macro]:8} {clocks:10} {case[2]:9} {energy:9.3f} {dynamic:>10} "
                        f"{clock_pin:10.4f} {seconds:6.0f}")
    table = "\n".join(rows) + "\n"
    (args.out / f"energy_{args.method}.txt").write_text(table)
    print(table, end="")


if __name__ == "__main__":
    main()
