"""Compare the clock drivers' mean arrivals of scripts/clock_estimate_error.tcl.

Usage: python3 scripts/clock_estimate_error.py PREFIX [COUNT]

Reads PREFIX.ext (extraction), PREFIX.grt_signal and PREFIX.grt_clock
(global-route estimates with the level's layer values and with values fitted
to clock wires alone) and prints, for clk, hclk and the tile pins, the error
of each estimate (estimate less extraction: mean, one standard deviation,
least and most) and the range of the extracted and estimated arrivals, then
the COUNT (default 10) earliest and latest clk drivers once extracted.
Exits 1 when a file is missing, a line does not parse, or the files do not
name the same drivers.
"""
import statistics
import sys


def read(path):
    values = {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"clock_estimate_error: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            parts = line.split()
            if len(parts) != 3:
                sys.exit(f"clock_estimate_error: {path}:{number} does not parse")
            kind, name, value = parts
            try:
                values[(kind, name)] = float(value)
            except ValueError:
                sys.exit(f"clock_estimate_error: {path}:{number} does not parse")
    if not values:
        sys.exit(f"clock_estimate_error: {path} is empty")
    return values


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    prefix = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 10
    extracted = read(prefix + ".ext")
    signal = read(prefix + ".grt_signal")
    clock = read(prefix + ".grt_clock")
    if set(extracted) != set(signal) or set(extracted) != set(clock):
        sys.exit("clock_estimate_error: the files name different drivers")
    for kind in ("clk", "hclk", "tile"):
        keys = sorted(key for key in extracted if key[0] == kind)
        if not keys:
            sys.exit(f"clock_estimate_error: no {kind} lines")
        line = f"{kind}: {len(keys)} drivers, extracted {min(extracted[k] for k in keys):.1f} to {max(extracted[k] for k in keys):.1f} ps"
        for label, estimate in (("level's layer values", signal), ("clock-wire layer values", clock)):
            errors = [estimate[k] - extracted[k] for k in keys]
            line += (f"; {label}: {min(estimate[k] for k in keys):.1f} to {max(estimate[k] for k in keys):.1f} ps,"
                     f" error mean {statistics.mean(errors):+.1f} sd {statistics.pstdev(errors):.1f}"
                     f" from {min(errors):+.1f} to {max(errors):+.1f} ps")
        print(line)
    keys = sorted((key for key in extracted if key[0] == "clk"), key=lambda key: extracted[key])
    for title, chosen in (("earliest", keys[:count]), ("latest", keys[-count:])):
        print(f"clk drivers, {title} extracted (ps): extracted, level's values (error), clock-wire values (error)")
        for key in chosen:
            print(f"  {key[1]:<50} {extracted[key]:7.1f} {signal[key]:7.1f} ({signal[key] - extracted[key]:+5.1f})"
                  f" {clock[key]:7.1f} ({clock[key] - extracted[key]:+5.1f})")


if __name__ == "__main__":
    main()
