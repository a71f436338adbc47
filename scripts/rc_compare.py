"""Parasitics comparison: global-route estimates against extracted wires, net by net."""

import statistics
import sys

estimate_path, extracted_path = sys.argv[1], sys.argv[2]


def read(path):
    rows = {}
    with open(path) as table:
        for line in table:
            name, pins, cap, delay = line.rstrip("\n").split("\t")
            rows[name] = (int(pins), float(cap), float(delay))
    return rows


estimate = read(estimate_path)
extracted = read(extracted_path)
common = sorted(set(estimate) & set(extracted))
print(f"rc-compare: {len(estimate)} estimated nets, {len(extracted)} extracted, {len(common)} in both")
if len(common) < 1000:
    print("FAIL rc-compare: fewer than 1000 nets in both samples")
    sys.exit(1)

# Compare the totals and the ratios by wire size
total_estimate = sum(estimate[n][1] for n in common)
total_extracted = sum(extracted[n][1] for n in common)
print(f"rc-compare: wire capacitance {total_estimate:.1f} fF estimated, {total_extracted:.1f} fF extracted, ratio {total_extracted / total_estimate:.3f}")
for low, high in ((0.5, 2.0), (2.0, 5.0), (5.0, 10.0), (10.0, 1e9)):
    nets = [n for n in common if low <= estimate[n][1] < high]
    if len(nets) < 20:
        continue
    cap_ratio = statistics.median(extracted[n][1] / estimate[n][1] for n in nets)
    slow = [n for n in nets if estimate[n][2] > 1.0]
    delay_ratio = statistics.median(extracted[n][2] / estimate[n][2] for n in slow) if len(slow) >= 20 else float("nan")
    print(f"rc-compare: estimated wire {low:>4.1f} to {high if high < 1e9 else 'inf'} fF: {len(nets):5d} nets, "
          f"median capacitance ratio {cap_ratio:.3f}, median wire delay ratio {delay_ratio:.3f} ({len(slow)} nets over 1 ps)")
