# ----------------------------------------------------------------------------
# stage_losses.py : where each stage's worst endpoints lose slack
# ----------------------------------------------------------------------------
"""Splits the loss of each stage's 1,000 worst endpoints up to the final
database into the steps between the timed stages, from the stage files of
make stage-slacks.

    python3 checks/stage_losses.py CHECKS_DIR
"""

import csv
import statistics
import sys

STAGES = ["5_place", "6_cts", "8_route", "9_final"]
WORST = 1000


def read_stage(folder, stage):
    path = f"{folder}/stage_{stage}.csv"
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["endpoint", "slack_ps"]:
                sys.exit(f"stage_losses: {path}: unknown header {reader.fieldnames}")
            return {row["endpoint"]: float(row["slack_ps"]) for row in reader}
    except OSError as error:
        sys.exit(f"stage_losses: {error}")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


# ============================================================================
# Losses by step
# ============================================================================
def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    slacks = {stage: read_stage(sys.argv[1], stage) for stage in STAGES}
    print(f"{'stage':9s} {'step':20s} {'median':>8s} {'p95':>8s} {'max':>8s} {'worst':>8s}  worst endpoint")
    for index, stage in enumerate(STAGES[:-1]):
        later = STAGES[index:]
        worst = sorted(slacks[stage], key=slacks[stage].get)[:WORST]
        worst = [end for end in worst if all(end in slacks[other] for other in later)]
        if not worst:
            sys.exit(f"stage_losses: no endpoint of {stage} reaches the final database")
        total = [slacks[stage][end] - slacks["9_final"][end] for end in worst]
        top = max(range(len(worst)), key=total.__getitem__)
        steps = [("total", total)]
        for before, after in zip(later, later[1:]):
            steps.append((f"{before} to {after}",
                          [slacks[before][end] - slacks[after][end] for end in worst]))
        for name, losses in steps:
            print(f"{stage:9s} {name:20s} {statistics.median(losses):8.1f} {percentile(losses, 0.95):8.1f} "
                  f"{max(losses):8.1f} {losses[top]:8.1f}  {worst[top] if name == 'total' else ''}")


if __name__ == "__main__":
    main()
