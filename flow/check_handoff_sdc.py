# ====================================================================
# check_handoff_sdc.py    Hand-off SDCs against the sign-off's port slacks
# ====================================================================

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Largest difference of a port slack from the sign-off's, in ps. One
# reference register serves all corners, where the sign-off takes the
# nearest one at each. On the small pclk tree no register lies within a
# few ps of the sign-off's pick at all three corners: the APB ports read
# 4.3 ps apart at FF in release 1.0, and 5.1 ps in the ECO until its
# hand-off took the register nearest the sign-off's picks (4.1 ps at TT).
SLACK_TOLERANCE_PS = 5.0

SESSION_TIMEOUT_S = 1800
HERE = Path(__file__).resolve().parent


def read_table(path):
    """Port names and {(side, role, end): (slack ps, start)} of an sta.tsv table."""
    ports, slacks, ended = set(), {}, False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "port":
            ports.add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: unparsed slack row")
            side, role, _, value, end, start = fields[1:]
            slacks[(side, role, end)] = (float(value) * 1000.0, start)
        elif fields[0] == "end":
            ended = True
    if not ended or not ports or not slacks:
        raise ValueError(f"{path}: table is cut short")
    return ports, slacks


def port_rows(ports, slacks):
    return {key for key, (_, start) in slacks.items() if key[2] in ports or start in ports}


def session(args, corner, sdc, table, tree_built):
    env = dict(os.environ, DESIGN=args.design, CHECK_LEFS=" ".join(args.lef),
               CHECK_LIBS=args.libs[corner], CHECK_NETLIST=args.netlist, CHECK_SPEF=args.spef,
               CHECK_SDC=str(sdc), CHECK_OUT=str(table), CHECK_TREE_BUILT="1" if tree_built else "0")
    log = table.with_suffix(".log")
    with open(log, "w") as output:
        status = subprocess.run([args.timer, "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 str(HERE / "check_handoff_sdc.tcl")], env=env, stdout=output,
                                stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
    text = log.read_text()
    if status or "Error" in text:
        raise RuntimeError(f"timing session failed, see {log}")
    return table


def compare(reference, handoff):
    ref_ports, ref_slacks = read_table(reference)
    _, own_slacks = read_table(handoff)
    keys = port_rows(ref_ports, ref_slacks) | port_rows(ref_ports, own_slacks)
    missing = sorted(key for key in keys if key not in ref_slacks or key not in own_slacks)
    gaps = sorted(((own_slacks[key][0] - ref_slacks[key][0], key) for key in keys - set(missing)),
                  key=lambda item: -abs(item[0]))
    worst = {side: min((own_slacks[key][0] for key in keys - set(missing) if key[0] == side), default=None)
             for side in ("max", "min")}
    return len(keys), missing, gaps, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--sdc-dir", required=True, help="hand-off SDCs, DESIGN.MODE.sdc")
    parser.add_argument("--project-sdc", nargs=2, action="append", metavar=("MODE", "SDC"), required=True,
                        help="the configuration's SDC of each mode, for modes without sign-off reports")
    parser.add_argument("--signoff", required=True, help="the sign-off's timing folder, MODE/CORNER/sta.tsv")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--design", default="melrose_pxe")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    args.libs = dict(args.libs)
    args.project_sdc = dict(args.project_sdc)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    runs = []
    for mode in args.modes.split():
        sdc = Path(args.sdc_dir) / f"{args.design}.{mode}.sdc"
        if not sdc.is_file():
            sys.exit(f"check_handoff_sdc: {sdc} is missing")
        for corner in args.libs:
            signoff = Path(args.signoff) / mode / corner / "sta.tsv"
            runs.append((mode, corner, sdc, signoff if signoff.is_file() else None))

    # Timing sessions
    with ThreadPoolExecutor(args.jobs) as pool:
        futures = {}
        for mode, corner, sdc, signoff in runs:
            futures[(mode, corner, "handoff")] = pool.submit(session, args, corner, sdc,
                                                            work / f"{mode}_{corner}.tsv", False)
            if signoff is None:
                if mode not in args.project_sdc:
                    sys.exit(f"check_handoff_sdc: no project SDC given for mode {mode}")
                project_sdc = Path(args.project_sdc[mode])
                futures[(mode, corner, "own")] = pool.submit(session, args, corner, project_sdc,
                                                            work / f"{mode}_{corner}_own.tsv", True)
        failures = 0
        for key, future in futures.items():
            try:
                future.result()
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                print(f"FAIL {key[0]} {key[1]}: {error}")
                failures += 1
    if failures:
        sys.exit(1)

    # Comparison
    print(f"Port slacks of the hand-off SDCs, tolerance {SLACK_TOLERANCE_PS} ps")
    print(f"{'mode':8} {'corner':6} {'against':9} {'rows':>5} {'worst gap ps':>12} "
          f"{'setup ps':>9} {'hold ps':>8}  verdict")
    for mode, corner, sdc, signoff in runs:
        reference = signoff or work / f"{mode}_{corner}_own.tsv"
        try:
            count, missing, gaps, worst = compare(reference, work / f"{mode}_{corner}.tsv")
        except (ValueError, OSError) as error:
            print(f"FAIL {mode} {corner}: {error}")
            failures += 1
            continue
        largest = gaps[0][0] if gaps else 0.0
        bad = missing or abs(largest) > SLACK_TOLERANCE_PS
        failures += bool(bad)
        print(f"{mode:8} {corner:6} {'sign-off' if signoff else 'own':9} {count:5d} {largest:12.2f} "
              f"{worst['max']:9.1f} {worst['min']:8.1f}  {'FAIL' if bad else 'pass'}")
        for key in missing[:5]:
            print(f"    row in one table only: {' '.join(key)}")
        for gap, key in gaps[:5] if bad else []:
            if abs(gap) > SLACK_TOLERANCE_PS:
                print(f"    {gap:+.2f} ps at {' '.join(key)}")
    print("check_handoff_sdc:", "FAIL" if failures else "pass")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
