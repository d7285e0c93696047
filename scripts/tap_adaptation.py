"""Adaptation of the equalizer under the 1.0 and the 1.1 tap update rule.

Reads two logs of tb/figures/tap_adaptation_tb.sv, one built with the model of
release 1.0 and one with that of release 1.1 (same seeds, same stimulus), and
prints FIGURE lines for every channel and shift, each figure as 1.0 then 1.1:

  ser, training, mse_lsb  means over the seeds of the bench's figures
  mse_change              1.1 against 1.0, the mean of the seeds' ratios
                          minus 1, with its standard error over the seeds
  clean channel           f16: the mean main tap minus its ideal 16384;
                          ff_rms, fb_rms: RMS of every other mean tap, whose
                          ideal is 0
  multipath channel       bias_ff, bias_fb: RMS over the taps of the mean
                          tap difference 1.1 - 1.0 (same seed), with the RMS of
                          its standard error over the seeds

and the largest shift at which both rules adapt on the multipath channel
(every seed with at most 1% of its data symbols in error).

    python3 scripts/tap_adaptation.py LOG_1_0 LOG_1_1
"""

import math
import sys
from collections import defaultdict

MAIN_TAP = 16
IDEAL_MAIN = 16384.0
ADAPTED_SER = 0.01


def read(path):
    runs = defaultdict(dict)
    for line in open(path):
        words = line.split()
        if len(words) < 8 or words[0] != "FIGURE":
            continue
        kind, seed, shift = words[1], int(words[3]), int(words[5])
        run = runs[(kind, shift)].setdefault(seed, {})
        if words[6] in ("ff", "fb"):
            run[words[6]] = [float(value) for value in words[7:]]
        else:
            for name, value in zip(words[6::2], words[7::2]):
                run[name] = float(value)
    return runs


def mean(values):
    return sum(values) / len(values)


def error_of_mean(values):
    if len(values) < 2:
        return float("nan")
    centre = mean(values)
    return math.sqrt(sum((v - centre) ** 2 for v in values) / (len(values) - 1) / len(values))


def rms(values):
    return math.sqrt(mean([v * v for v in values]))


def mean_taps(seeds, name):
    return [mean(taps) for taps in zip(*(run[name] for run in seeds.values()))]


def bias(old, new, name):
    """RMS over the taps of the mean difference, and of its standard error."""
    seeds = sorted(old)
    differences = [[b - a for a, b in zip(old[s][name], new[s][name])] for s in seeds]
    per_tap = list(zip(*differences))
    return rms([mean(d) for d in per_tap]), rms([error_of_mean(list(d)) for d in per_tap])


def main():
    old_runs, new_runs = read(sys.argv[1]), read(sys.argv[2])
    if not old_runs or set(old_runs) != set(new_runs):
        sys.exit("tap_adaptation: the two logs hold different runs, or none")
    adapted = []
    for kind, shift in sorted(old_runs):
        old, new = old_runs[(kind, shift)], new_runs[(kind, shift)]
        if sorted(old) != sorted(new):
            sys.exit(f"tap_adaptation: {kind} shift {shift} has other seeds in the two logs")
        words = [f"FIGURE {kind} shift {shift} seeds {len(old)}"]
        for name, form in (("ser", "%.5f"), ("training", "%.5f"), ("mse_lsb", "%.0f")):
            words.append(f"{name} " + " ".join(form % mean([run[name] for run in rule.values()])
                                                for rule in (old, new)))
        ratios = [new[s]["mse_lsb"] / old[s]["mse_lsb"] - 1.0 for s in sorted(old)]
        words.append(f"mse_change {mean(ratios):+.4f} +- {error_of_mean(ratios):.4f}")
        if kind == "clean":
            for rule in (old, new):
                ff, fb = mean_taps(rule, "ff"), mean_taps(rule, "fb")
                words.append("f16 %.1f ff_rms %.1f fb_rms %.1f" % (
                    ff[MAIN_TAP] - IDEAL_MAIN, rms(ff[:MAIN_TAP] + ff[MAIN_TAP + 1:]), rms(fb)))
        else:
            for name in ("ff", "fb"):
                words.append("bias_%s %.1f +- %.1f" % ((name,) + bias(old, new, name)))
            if all(run["ser"] <= ADAPTED_SER for rule in (old, new) for run in rule.values()):
                adapted.append(shift)
        print(" ".join(words))
    print("FIGURE largest_adapting_shift %s" % (max(adapted) if adapted else "none"))


main()
