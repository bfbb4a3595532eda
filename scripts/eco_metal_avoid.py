#!/usr/bin/env python3
# =============================================================================
# eco_metal_avoid.py  Router markers on joined nets, for the next try
# =============================================================================

import re
import sys


def main():
    report, taps, out = sys.argv[1:4]
    tapped = set()
    centres = []
    with open(taps) as handle:
        for line in handle:
            if line.strip():
                words = line.split("\t")
                tapped.add(words[0])
                box = [int(v) / 1000 for v in words[2:6]]
                centres.append((words[0], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    found = []

    # Taps that the router could not reach
    with open(report) as handle:
        for number in sorted({int(n) for n in re.findall(r"No access point for PIN/eco_tap_(\d+)", handle.read())}):
            net, x, y = centres[number - 1]
            found.append(f"{net}\t{x:.3f}\t{y:.3f}")

    kind = nets = None
    with open(report) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif "srcs:" in line:
                nets = [n.replace("\\", "") for n in re.findall(r"net:(\S+)", line)]
            elif "bbox" in line:
                numbers = [float(v) for v in re.findall(r"-?\d+\.\d+", line)[:4]]
                x, y = (numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2
                for net in nets or []:
                    if net in tapped:
                        found.append(f"{net}\t{x:.3f}\t{y:.3f}")
    with open(out, "a") as handle:
        for line in found:
            handle.write(line + "\n")
    print(f"eco_metal_avoid: {len(found)} markers on joined nets")
    return 0 if found else 1


if __name__ == "__main__":
    sys.exit(main())
