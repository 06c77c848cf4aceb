#!/usr/bin/env python3
# Decoupling capacitance of the kit's decap cells
#
# Usage: decap_capacitance.py [--corner typ|slow|fast]... [--cell NAME]... [--freq HZ] [--keep FOLDER]
# Reads the kit's transistor netlist of the standard cells and its ngspice MOS corner models in place
# ($PDK_ROOT/ihp-sg13g2), and the cell sizes from the platform's standard-cell LEF ($FLOW_HOME). For
# each cell and corner it simulates the small-signal capacitance between VDD and VSS with ngspice and
# prints, in a fixed form:
#   Decap CELL CORNER: C fF, D fF/um2 over W x H um (MODEL_SECTION, V V, T C, AC at F MHz)
#   Check CELL CORNER: ramp C fF (+E %), oxide estimate C fF (simulated/estimate R)
# The first line is the figure; the second holds two cross-checks: a transient voltage ramp on the
# same deck, and a hand estimate sum(W * L * m) * eps0 * epsrox / tox from the netlist's devices and
# the model's oxide thickness of that corner. The simulated figure is near 3/4 of that estimate, as the
# model adds gate depletion and the inversion charge's distance from the interface in series with the
# oxide. The netlist holds the gates only: the n-well junction and the wiring of the layout are not in
# the figure. Decks are written to a temporary folder (or to --keep).
# Exits non-zero on anything it cannot read, run or parse, and on a non-positive or non-finite value.

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

# Corner name -> (section of the MOS corner library, supply volts, temperature C), as in the
# characterization corners of the kit's liberty views.
CORNERS = {
    "typ": ("mos_tt", 1.20, 25.0),
    "slow": ("mos_ss", 1.08, 125.0),
    "fast": ("mos_ff", 1.32, -40.0),
}
CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
EPS0 = 8.8541878128e-12        # F/m
RAMP_V = 0.02                  # total step of the transient check, centred on the supply
RAMP_S = 10e-9                 # its rise time
CHECK_TOLERANCE = 0.02         # AC and ramp figures must agree to 2 %


class CheckError(Exception):
    pass


def kit_paths():
    pdk_root = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    kit = os.path.join(pdk_root, "ihp-sg13g2")
    paths = {
        "pdk_root": pdk_root,
        "netlist": os.path.join(kit, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice"),
        "spiceinit": os.path.join(kit, "libs.tech", "ngspice", ".spiceinit"),
        "corner_lib": os.path.join(kit, "libs.tech", "ngspice", "models", "cornerMOSlv.lib"),
        "mod_lib": os.path.join(kit, "libs.tech", "ngspice", "models", "sg13g2_moslv_mod.lib"),
        "parm_lib": os.path.join(kit, "libs.tech", "ngspice", "models", "sg13g2_moslv_parm.lib"),
        "lef": os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"),
    }
    for key, path in paths.items():
        if key != "pdk_root" and not os.path.isfile(path):
            raise CheckError(f"missing {key} file: {path}")
    return paths


def spice_lines(path):
    """Logical lines of a SPICE file: '+' continuations joined, comments dropped."""
    lines = []
    with open(path) as stream:
        for raw in stream:
            line = raw.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            elif line.strip() and not line.lstrip().startswith("*"):
                lines.append(line)
    return lines


def spice_number(text):
    """A SPICE number with an optional scale suffix (420.00n, 1.000u, 2e-06)."""
    match = re.fullmatch(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)(meg|[tgkmunpfa])?[a-zA-Z]*", text.strip())
    if not match:
        raise CheckError(f"not a number: {text}")
    scale = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12,
             "f": 1e-15, "a": 1e-18, None: 1.0}[match.group(2).lower() if match.group(2) else None]
    return float(match.group(1)) * scale


def read_cell(netlist, cell):
    """Pins and MOS devices (model, w, l, m) of one subcircuit of the standard-cell netlist."""
    pins, devices, inside = None, [], False
    for line in spice_lines(netlist):
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt" and len(words) > 1 and words[1] == cell:
            pins, inside = words[2:], True
        elif inside and keyword == ".ends":
            break
        elif inside and keyword[0] in "xm":
            params = dict(word.lower().split("=", 1) for word in words if "=" in word)
            model = [word for word in words[1:] if "=" not in word][-1]
            try:
                devices.append((model, spice_number(params["w"]), spice_number(params["l"]),
                                spice_number(params.get("m", "1"))))
            except KeyError as missing:
                raise CheckError(f"{netlist}: {cell}: device without {missing}: {line.strip()}")
        elif inside:
            raise CheckError(f"{netlist}: {cell}: unread line: {line.strip()}")
    if pins is None:
        raise CheckError(f"{netlist}: no subcircuit {cell}")
    if sorted(pins) != ["VDD", "VSS"]:
        raise CheckError(f"{netlist}: {cell} has pins {' '.join(pins)}, not VDD and VSS")
    if not devices:
        raise CheckError(f"{netlist}: {cell} has no devices")
    return pins, devices


def read_lef_size(path, cell):
    """SIZE of a MACRO in um."""
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "MACRO":
                inside = words[1] == cell
            elif inside and words and words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise CheckError(f"{path}: unread SIZE of {cell}: {line.strip()}")
                return float(words[1]), float(words[3])
    raise CheckError(f"{path}: no MACRO {cell} with a SIZE")


def read_oxide(paths, device, section):
    """Oxide thickness (m) and relative permittivity of a MOS device at one corner section.

    The device subcircuit names its compact model; that model gives toxo as a base value times a
    corner parameter, and the corner section sets the parameter."""
    model = None
    inside = False
    for line in spice_lines(paths["mod_lib"]):
        words = line.split()
        if words[0].lower() == ".subckt":
            inside = words[1] == device
        elif inside and words[0].lower() == ".ends":
            break
        elif inside and model is None:
            found = re.search(r"\b(sg13g2_lv_[np]mos_psp)\b", line)
            if found:
                model = found.group(1)
    if model is None:
        raise CheckError(f"{paths['mod_lib']}: no compact model found for {device}")
    block = None
    for line in spice_lines(paths["parm_lib"]):
        words = line.split()
        if words[0].lower() == ".model":
            if block is not None:
                break
            if words[1] == model:
                block = []
        if block is not None:
            block.append(line)
    if not block:
        raise CheckError(f"{paths['parm_lib']}: no .model {model}")
    text = " ".join(block)
    tox = re.search(r"\btoxo\s*=\s*'?\s*([0-9.eE+-]+)\s*(?:\*\s*(\w+))?\s*'?", text)
    epsr = re.search(r"\bepsroxo\s*=\s*([0-9.eE+-]+)", text)
    if not tox or not epsr:
        raise CheckError(f"{paths['parm_lib']}: no toxo or epsroxo in .model {model}")
    factor = 1.0
    if tox.group(2):
        factor = None
        inside = False
        for line in spice_lines(paths["corner_lib"]):
            words = line.split()
            if words[0].lower() == ".lib" and len(words) == 2:
                inside = words[1] == section
            elif inside and words[0].lower() == ".endl":
                break
            elif inside and words[0].lower() == ".param":
                found = re.fullmatch(r"\.param\s+(\w+)\s*=\s*([0-9.eE+-]+)\s*", line.strip(), re.I)
                if found and found.group(1) == tox.group(2):
                    factor = float(found.group(2))
        if factor is None:
            raise CheckError(f"{paths['corner_lib']}: section {section} does not set {tox.group(2)}")
    return float(tox.group(1)) * factor, float(epsr.group(1))


def write_deck(path, paths, section, volts, temp, cells, freq):
    """One deck for one corner: each cell on its own supply source, AC then a ramp check."""
    t0, t1, end = (f"{value:.6g}" for value in (2 * RAMP_S, 3 * RAMP_S, 4 * RAMP_S))
    before, after, span = (f"{value:.6g}" for value in (1.8 * RAMP_S, 3.9 * RAMP_S, RAMP_S))
    lines = [
        f"* Decap capacitance, corner {section}, {volts:.2f} V, {temp:g} C",
        f".lib {paths['corner_lib']} {section}",
        f".include {paths['netlist']}",
        f".temp {temp:g}",
    ]
    for index, (cell, pins) in enumerate(cells):
        nodes = " ".join(f"vdd{index}" if pin == "VDD" else "0" for pin in pins)
        # DC bias at the supply, 1 V AC for the small-signal run, a slow step of RAMP_V for the ramp
        lo, hi = f"{volts - RAMP_V / 2:.6g}", f"{volts + RAMP_V / 2:.6g}"
        lines.append(f"V{index} vdd{index} 0 DC {volts:.6g} AC 1 PWL(0 {lo} {t0} {lo} {t1} {hi} {end} {hi})")
        lines.append(f"X{index} {nodes} {cell}")
    lines += [".control", f"ac lin 1 {freq:.6g} {freq:.6g}"]
    # The source current flows into its + node, so the cell's current is -i(V)
    for index in range(len(cells)):
        lines.append(f"let cac{index} = -imag(i(V{index})) / (2 * pi * {freq:.6g})")
        lines.append(f"print cac{index}")
    lines.append(f"tran {RAMP_S / 200:.6g} {end}")
    for index in range(len(cells)):
        # Charge moved during the ramp, less the leakage (mean of the DC currents before and after)
        lines += [
            f"meas tran q{index} integ i(V{index}) from={t0} to={t1}",
            f"meas tran ilo{index} find i(V{index}) at={before}",
            f"meas tran ihi{index} find i(V{index}) at={after}",
            f"let cramp{index} = -(q{index} - (ilo{index} + ihi{index}) / 2 * {span}) / {RAMP_V:.6g}",
            f"print cramp{index}",
        ]
    lines += [".endc", ".end", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def run_deck(folder, deck, temp):
    env = dict(os.environ, PDK="ihp-sg13g2")
    try:
        result = subprocess.run(["ngspice", "-b", deck], cwd=folder, env=env, capture_output=True,
                                text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as failure:
        raise CheckError(f"ngspice did not run: {failure}")
    log = result.stdout + result.stderr
    with open(os.path.join(folder, deck + ".log"), "w") as stream:
        stream.write(log)
    bad = [line for line in log.splitlines() if re.search(r"\berror\b|\bfatal\b|can't find|not found", line, re.I)]
    if result.returncode != 0 or bad:
        tail = "\n".join((bad or log.splitlines())[-15:])
        raise CheckError(f"ngspice failed on {deck} (exit {result.returncode}):\n{tail}")
    temps = {float(value) for value in re.findall(r"Doing analysis at TEMP = ([-0-9.]+)", log)}
    if not temps or any(abs(value - temp) > 1e-6 for value in temps):
        raise CheckError(f"{deck}: simulated at TEMP {sorted(temps)}, not {temp}")
    values = {}
    for line in log.splitlines():
        found = re.fullmatch(r"\s*(c(?:ac|ramp)\d+)\s*=\s*(\S+)\s*", line)
        if found:
            try:
                values[found.group(1)] = float(found.group(2))
            except ValueError:
                raise CheckError(f"{deck}: unread value: {line.strip()}")
    return values


def positive(value, what):
    if value is None or not math.isfinite(value) or value <= 0:
        raise CheckError(f"{what}: {value} is not a positive finite value")
    return value


def main():
    parser = argparse.ArgumentParser(description="Decoupling capacitance of the kit's decap cells")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS),
                        help="corner to simulate (repeat; default typ, slow and fast)")
    parser.add_argument("--cell", action="append", help="cell to simulate (repeat; default decap_4 and decap_8)")
    parser.add_argument("--freq", type=float, default=1e6, help="AC frequency in Hz (default 1 MHz)")
    parser.add_argument("--keep", help="write the decks and logs to this folder and keep them")
    args = parser.parse_args()
    corners = args.corner or ["typ", "slow", "fast"]
    cells = args.cell or list(CELLS)
    try:
        if shutil.which("ngspice") is None:
            raise CheckError("ngspice is not on the PATH")
        positive(args.freq, "--freq")
        paths = kit_paths()
        netlists = {cell: read_cell(paths["netlist"], cell) for cell in cells}
        sizes = {cell: read_lef_size(paths["lef"], cell) for cell in cells}
        with tempfile.TemporaryDirectory(prefix="decap_") as scratch:
            folder = scratch
            if args.keep:
                folder = args.keep
                os.makedirs(folder, exist_ok=True)
            # ngspice reads .spiceinit from the deck's folder: it loads the compact-model libraries
            shutil.copy(paths["spiceinit"], os.path.join(folder, ".spiceinit"))
            for corner in corners:
                section, volts, temp = CORNERS[corner]
                deck = f"decap_{corner}.cir"
                write_deck(os.path.join(folder, deck), paths, section, volts, temp,
                           [(cell, netlists[cell][0]) for cell in cells], args.freq)
                values = run_deck(folder, deck, temp)
                for index, cell in enumerate(cells):
                    what = f"{cell} {corner}"
                    c_ac = positive(values.get(f"cac{index}"), f"{what}: AC capacitance") * 1e15
                    c_ramp = positive(values.get(f"cramp{index}"), f"{what}: ramp capacitance") * 1e15
                    width, height = sizes[cell]
                    area = positive(width * height, f"{what}: LEF area")
                    estimate = 0.0
                    for model, w, l, m in netlists[cell][1]:
                        tox, epsr = read_oxide(paths, model, section)
                        estimate += w * l * m * EPS0 * epsr / tox
                    estimate = positive(estimate * 1e15, f"{what}: oxide estimate")
                    error = (c_ramp - c_ac) / c_ac
                    if abs(error) > CHECK_TOLERANCE:
                        raise CheckError(f"{what}: AC {c_ac:.2f} fF and ramp {c_ramp:.2f} fF disagree by "
                                         f"{100 * error:+.1f} %")
                    print(f"Decap {cell} {corner}: {c_ac:.2f} fF, {c_ac / area:.3f} fF/um2 over "
                          f"{width:g} x {height:g} um ({section}, {volts:.2f} V, {temp:g} C, "
                          f"AC at {args.freq / 1e6:g} MHz)")
                    print(f"Check {cell} {corner}: ramp {c_ramp:.2f} fF ({100 * error:+.2f} %), "
                          f"oxide estimate {estimate:.2f} fF (simulated/estimate {c_ac / estimate:.2f})")
    except (CheckError, OSError) as failure:
        print(f"decap_capacitance: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
