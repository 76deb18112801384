"""Hold slack drift by class between stages, from the stages' .hold_ends files.

Each file holds 'PIN CLASS SCENE SLACK' for endpoints within 40 ps of a
miss. An endpoint counts where it appears in both files of a pair.
The drift is the slack a stage showed less the slack of the last file, so a
positive figure is slack that the later wires took away.
"""

import argparse
import pathlib
import sys


def read(path):
    if not path.is_file():
        sys.exit(f"hold_drift: FAIL {path} is missing")
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"hold_drift: FAIL {path}:{number} unparsed: {line}")
        pin, kind, scene, slack = fields
        ends[(pin, scene)] = (kind, float(slack))
    if not ends:
        sys.exit(f"hold_drift: FAIL {path} holds no endpoint")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", type=pathlib.Path, help="hold_ends files, the reference last")
    args = parser.parse_args()
    if len(args.stages) < 2:
        sys.exit("hold_drift: FAIL give at least two files")
    reference = read(args.stages[-1])
    print(f"drift against {args.stages[-1].name}: endpoints compared, largest and mean loss in ps")
    for path in args.stages[:-1]:
        stage = read(path)
        drifts = {}
        for key, (kind, slack) in stage.items():
            if key in reference:
                drifts.setdefault((kind, key[1]), []).append(slack - reference[key][1])
        for (kind, scene), values in sorted(drifts.items()):
            print(f"  {path.name:34} {kind:13} {scene:3} {len(values):6d} "
                  f"{max(values):7.1f} {sum(values) / len(values):7.1f}")


if __name__ == "__main__":
    main()
