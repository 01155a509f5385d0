#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

from cell_models import cell_models

PROJECT = Path(__file__).resolve().parent.parent
CHAINS = 16
CHAIN_TOLERANCE = 10
PATTERN_CYCLES = 256


class CheckError(Exception):
    pass


def result(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok


# CHAIN ORDER
def read_chains(path):
    if not path.is_file():
        raise CheckError(f"no chain order file {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) lockups (\d+)", line)
        element = re.fullmatch(r"  (\S+) (\S+) (rise|fall)", line)
        lockup = re.fullmatch(r"  (lockup_\S+) lockup (\S+)", line)
        if header:
            index, port_in, port_out, flops, lockups = map(int, header.groups())
            if not index == port_in == port_out or index in chains:
                raise CheckError(f"{path}:{number}: unexpected chain header '{line}'")
            current = {"flops": flops, "lockups": lockups, "edges": [], "latches": 0}
            chains[index] = current
        elif lockup and current is not None:
            current["latches"] += 1
        elif element and current is not None:
            current["edges"].append(element.group(3))
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["edges"]) != chain["flops"] or chain["latches"] != chain["lockups"]:
            raise CheckError(f"{path}: chain {index} lists {len(chain['edges'])} flops and {chain['latches']} "
                             f"latches, its header {chain['flops']} and {chain['lockups']}")
        # The first falling-edge flop after a rising-edge one takes its data half a cycle after
        # it, so it adds no cycle. Falling-edge flops after it shift on their own edge and add one
        # each. Only at the end of a chain can that be predicted simply.
        edges = "".join("r" if edge == "rise" else "f" for edge in chain["edges"])
        if "fr" in edges:
            raise CheckError(f"{path}: chain {index} has a rising-edge flop after a falling-edge one")
        chain["delay"] = len(edges) - edges.count("rf")
        # Every ASAP7 scan flop drives the chain from QN, so each flop inverts once.
        chain["inverted"] = chain["flops"] % 2 == 1
    return chains


# SIMULATION
# Verilator refuses an instance that has the name of a net, as the stitched lockup latches and
# scan muxes have, so the simulated copy gives such instances another name.
def simulation_copy(netlist, work):
    if not netlist.is_file():
        raise CheckError(f"no netlist {netlist}")
    text = netlist.read_text()
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?([A-Za-z_][\w$]*)\s*;", text, re.M))

    def rename(match):
        if match.group(2) not in wires:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}_cell ("

    text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)([A-Za-z_][\w$]*)\s*\(", rename, text, flags=re.M)
    copy = work / "netlist.v"
    copy.write_text(text)
    return copy


def simulate(netlist, work, models, threads):
    work.mkdir(parents=True, exist_ok=True)
    netlist = simulation_copy(netlist, work)
    build = work / "obj"
    bench = PROJECT / "tests/scan_shift_tb.sv"
    macro = PROJECT / "sim/fakeregfile_64x64.sv"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
               "--build-jobs", str(threads), "-Mdir", str(build), "-o", "scan_shift",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"]
    command += [str(path) for path in models] + [str(macro), str(netlist), str(bench)]
    log = work / "verilator.log"
    with open(log, "w") as output:
        if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError(f"the simulator did not build, see {log}")
    return build / "scan_shift"


def write_stimulus(work, chains, seed):
    longest = max(chain["delay"] for chain in chains.values())
    cycles = longest + PATTERN_CYCLES
    generator = random.Random(seed)
    stimulus = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    work.mkdir(parents=True, exist_ok=True)
    stimulus_file = work / "stimulus.hex"
    stimulus_file.write_text("".join(f"{word:04x}\n" for word in stimulus))
    return stimulus, stimulus_file


def read_response(response_file, cycles):
    if not response_file.is_file():
        raise CheckError(f"no response {response_file}")
    lines = response_file.read_text().split()
    if len(lines) != cycles:
        raise CheckError(f"{response_file}: {len(lines)} samples for {cycles} cycles")
    return lines


def run(binary, work, chains, seed):
    stimulus, stimulus_file = write_stimulus(work, chains, seed)
    response_file = work / "response.txt"
    if response_file.exists():
        response_file.unlink()
    log = work / "run.log"
    with open(log, "w") as output:
        status = subprocess.run([str(binary), f"+stimulus={stimulus_file}", f"+response={response_file}",
                                 f"+cycles={len(stimulus)}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not response_file.is_file():
        raise CheckError(f"the simulation failed, see {log}")
    return stimulus, read_response(response_file, len(stimulus))


# COMPARISON
# Scan output i in cycle t must be scan input i of cycle t - delay, inverted where the chain has
# an odd number of flops. An unknown bit fails. For a failing chain the delay and polarity that
# do fit, if any, are looked for and shown.
def bit_of(word, index):
    if len(word) != CHAINS:
        return None
    digit = word[CHAINS - 1 - index]
    if digit not in "01":
        return None
    return int(digit)


def compare(chains, stimulus, response):
    ok = True
    cycles = len(response)
    for index, chain in sorted(chains.items()):
        delay = chain["delay"]
        inverted = chain["inverted"]
        observed = [bit_of(word, index) for word in response]
        sent = [(word >> index) & 1 for word in stimulus]

        def mismatches(shift, invert):
            return sum(1 for t in range(shift, cycles) if observed[t] != sent[t - shift] ^ invert)

        wrong = mismatches(delay, inverted)
        checked = cycles - delay
        detail = (f"{checked} bits after {delay} cycles ({chain['flops']} flops, {chain['lockups']} lockup latches, "
                  f"{'inverting' if inverted else 'not inverting'})")
        if wrong == 0 and checked >= PATTERN_CYCLES:
            result(True, f"chain {index}", detail)
            continue
        fits = [f"{shift}{' inverted' if invert else ''}" for shift in range(0, cycles - 32) for invert in (0, 1)
                if mismatches(shift, invert) == 0]
        result(False, f"chain {index}", f"{wrong} of {checked} bits wrong; {detail}; "
                                        f"delays that fit: {', '.join(fits[:4]) or 'none'}")
        ok = False
    return ok


# SELF-TEST
# A copy of the netlist in which one flop of a chain takes its scan input straight from the
# chain's scan input port, so the chain is shorter than its order file says. The check must fail.
def broken_netlist(netlist, chains_file, work, chain=5, position=100):
    members = []
    inside = False
    for line in chains_file.read_text().splitlines():
        if line.startswith("chain "):
            inside = line.startswith(f"chain {chain} ")
        elif inside and line.endswith((" rise", " fall")):
            members.append(line.split()[0])
    text = netlist.read_text()
    for name in members[position:]:
        pattern = re.compile(r"(\\" + re.escape(name) + r"\s+\([^;]*?\.SI\()([^()]*)(\)[^;]*;)", re.S)
        match = pattern.search(text)
        if match:
            work.mkdir(parents=True, exist_ok=True)
            broken = work / "broken.v"
            broken.write_text(text[:match.start(2)] + f"scan_in[{chain}]" + text[match.end(2):])
            print(f"self-test: scan input of {name} in chain {chain} tied to scan_in[{chain}]")
            return broken
    raise CheckError(f"self-test: no scan flop with an SI pin found in chain {chain}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=PROJECT / "build/layout/5_scan_stitch.v")
    parser.add_argument("--chains", type=Path, default=PROJECT / "build/layout/chains.txt")
    parser.add_argument("--out", type=Path, default=PROJECT / "build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--stimulus-only", action="store_true",
                        help="write the stimulus into OUT and print its cycle count, for another simulator")
    parser.add_argument("--response", type=Path, help="compare this response, written from OUT's stimulus")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        lengths = [chain["flops"] for chain in chains.values()]
        spread = max(lengths) - min(lengths)
        ok = result(spread <= CHAIN_TOLERANCE, "chain_lengths",
                    f"{min(lengths)} to {max(lengths)} flops, spread {spread}, limit {CHAIN_TOLERANCE}")
        if args.stimulus_only:
            stimulus, stimulus_file = write_stimulus(args.out, chains, args.seed)
            print(f"stimulus {stimulus_file}: cycles {len(stimulus)}")
            return 0 if ok else 1
        if args.response:
            stimulus, _ = write_stimulus(args.out, chains, args.seed)
            response = read_response(args.response, len(stimulus))
            ok = compare(chains, stimulus, response) and ok
            result(ok, "scan_shift", f"{args.response.name}: every chain shifts" if ok else
                   f"{args.response.name}: a chain does not shift as listed")
            return 0 if ok else 1
        try:
            models = cell_models(args.out / "cells")
        except FileNotFoundError as error:
            raise CheckError(str(error))
        netlist = args.netlist
        work = args.out / netlist.stem
        if args.self_test:
            work = args.out / "self_test"
            netlist = broken_netlist(netlist, args.chains, work)
        binary = simulate(netlist, work, models, args.threads)
        stimulus, response = run(binary, work, chains, args.seed)
        ok = compare(chains, stimulus, response) and ok
    except CheckError as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    failing = f"{netlist.name}: every chain shifts" if ok else f"{netlist.name}: a chain does not shift as listed"
    result(ok, "scan_shift", failing)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
