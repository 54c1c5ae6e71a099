#!/usr/bin/env python3
"""Cones of the functional ECO, with every net that they take from the layout proved by eqcheck.

Runs scripts/eco_cones.py, which writes the patch and the two sides of a proof (the patched netlist's nets
that the patch takes from the layout, and the layout's nets that stand for them), and proves each pair equal
with eqcheck. A pair that differs is refused, so that its cone is copied from the patched netlist instead,
and the cones are written again, until every pair is proved. Exit 0 only when eqcheck ends in EQUIVALENT.
"""

import argparse
import json
import os
import subprocess
import sys

JOB = """input_paths: [in/eco_golden.v, in/eco_candidate.v]
verilog_design1_top: eco_golden
verilog_design2_top: eco_candidate
registers: paired
report_json: report.json
log_file: eqcheck.log
max_reported_differences: 100000
budget_wall_s: {wall}
threads: {threads}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the proof; its rounds go below it")
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("cones", nargs=argparse.REMAINDER, help="-- and the arguments of scripts/eco_cones.py")
    args = parser.parse_args()
    cones = [a for a in args.cones if a != "--"]

    folder = os.path.realpath(args.folder)
    os.makedirs(folder, exist_ok=True)
    refused_path = os.path.join(folder, "refused.txt")
    with open(refused_path, "w") as handle:
        handle.write("# written by tools/eco_proof.py: nets of the patched netlist that eqcheck found unequal "
                     "to the layout's net that stood for them\n")
    refused = []
    for round_number in range(1, args.rounds + 1):
        work = os.path.join(folder, f"round{round_number}")
        os.makedirs(os.path.join(work, "in"), exist_ok=True)
        for stale in ("report.json", "eqcheck.log"):
            if os.path.exists(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))
        subprocess.run([sys.executable, "scripts/eco_cones.py", *cones, "--refuse", refused_path,
                        "--proof", os.path.join(work, "in")], check=True)
        with open(os.path.join(work, "job.yaml"), "w") as handle:
            handle.write(JOB.format(wall=args.wall, threads=args.threads))
        with open(os.path.join(work, "eqcheck.out"), "w") as output:
            code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=output,
                                  stderr=subprocess.STDOUT).returncode
        report_path = os.path.join(work, "report.json")
        if not os.path.exists(report_path):
            sys.exit(f"eco proof: round {round_number}: eqcheck wrote no report (exit {code})")
        report = json.load(open(report_path))
        pairs = {}
        for line in open(os.path.join(work, "in", "pairs.txt")):
            if line.startswith("#"):
                continue
            words = line.split()
            pairs[words[0]] = words[1]
        if code == 0 and report.get("verdict") == "EQUIVALENT":
            print(f"eco proof: round {round_number}: {len(pairs)} nets taken from the layout, all proved equal "
                  f"by eqcheck; {len(refused)} refused in earlier rounds")
            return
        if code != 1:
            sys.exit(f"eco proof: round {round_number}: eqcheck gave no answer (exit {code}, "
                     f"verdict {report.get('verdict')}); see {work}")
        comparison = report.get("comparison", {})
        differences = comparison.get("differences", [])
        if not differences:
            sys.exit(f"eco proof: round {round_number}: eqcheck found a difference but listed none; see {work}")
        new = []
        for difference in differences:
            output = difference.get("golden")
            if output not in pairs:
                sys.exit(f"eco proof: round {round_number}: difference at {output}, which is no pair")
            new.append(pairs[output])
        refused.extend(new)
        with open(refused_path, "a") as handle:
            for net in new:
                handle.write(net + "\n")
        print(f"eco proof: round {round_number}: {len(new)} of {len(pairs)} nets taken from the layout differ; "
              f"their cones are copied instead")
    sys.exit(f"eco proof: differences remain after {args.rounds} rounds")


if __name__ == "__main__":
    main()
