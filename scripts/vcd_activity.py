#!/usr/bin/env python3
"""Toggle density and duty of every bit below a scope of a VCD file."""

import argparse
import re
import sys

REFERENCE = re.compile(r"^(?P<name>[^\s\[]+(?:\[\d+\])*)\s*(?:\[(?P<msb>-?\d+)(?::(?P<lsb>-?\d+))?\])?$")


class VcdError(Exception):
    pass


def read_header(stream, scope):
    """Variables under SCOPE: code -> list of (name, width, msb, lsb)."""
    timescale_ps = None
    path = []
    variables = {}
    target = scope.split(".")
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(stream).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text.replace("$end", "").strip())
            if not match:
                raise VcdError(f"cannot read timescale '{text}'")
            factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            timescale_ps = int(match.group(1)) * factor
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if path[:len(target)] != target:
                continue
            kind, width, code = words[1], int(words[2]), words[3]
            if kind in ("parameter", "real", "event", "string"):
                continue
            reference = " ".join(words[4:-1])
            match = REFERENCE.match(reference)
            if not match:
                raise VcdError(f"cannot read variable '{reference}'")
            prefix = ".".join(path[len(target):] + [match.group("name")])
            msb = match.group("msb")
            lsb = match.group("lsb")
            if msb is None:
                if width != 1:
                    raise VcdError(f"{prefix} has {width} bits and no range")
                bits = [prefix]
            elif lsb is None:
                bits = [f"{prefix}[{msb}]"]
            else:
                msb, lsb = int(msb), int(lsb)
                step = -1 if msb >= lsb else 1
                bits = [f"{prefix}[{index}]" for index in range(msb, lsb + step, step)]
                if len(bits) != width:
                    raise VcdError(f"{prefix} has width {width} but range [{msb}:{lsb}]")
            variables.setdefault(code, []).append(bits)
        elif words[0] == "$enddefinitions":
            break
    if timescale_ps is None:
        raise VcdError("no timescale")
    if not variables:
        raise VcdError(f"no variable below scope {scope}")
    return timescale_ps, variables


def known_bits(bits, width, old):
    """A vector's new value, whose unknown bits keep their old value."""
    if len(bits) < width:
        bits = (bits[0] if bits[0] in "xz" else "0") * (width - len(bits)) + bits
    if "x" not in bits and "z" not in bits:
        return int(bits, 2)
    known = int(bits.replace("x", "0").replace("z", "0"), 2)
    unknown = int("".join("1" if bit in "xz" else "0" for bit in bits), 2)
    return (old & unknown) | known


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="dotted path of the design, such as cfm_tb.dut")
    parser.add_argument("--from-ns", type=float, default=0.0)
    parser.add_argument("--to-ns", type=float, help="end of the window; default: the last time in the file")
    parser.add_argument("-o", "--output", required=True, help="TSV of name, transitions per ns, duty")
    arguments = parser.parse_args()

    try:
        with open(arguments.vcd) as stream:
            timescale_ps, variables = read_header(stream, arguments.scope)
            start = arguments.from_ns * 1000.0 / timescale_ps
            end = None if arguments.to_ns is None else arguments.to_ns * 1000.0 / timescale_ps
            widths = {code: len(groups[0]) for code, groups in variables.items()}
            value = {code: 0 for code in variables}
            since = {code: [0] * widths[code] for code in variables}
            high = {code: [0.0] * widths[code] for code in variables}
            toggles = {code: [0] * widths[code] for code in variables}
            now = 0
            last = 0

            def change(code, new):
                old = value[code]
                flipped = old ^ new
                if not flipped:
                    return
                width = widths[code]
                counting = now >= start and (end is None or now < end)
                marks = since[code]
                highs = high[code]
                counts = toggles[code]
                while flipped:
                    low_bit = flipped & -flipped
                    bit = low_bit.bit_length() - 1
                    flipped ^= low_bit
                    position = width - 1 - bit
                    if old >> bit & 1:
                        lower = max(marks[position], start)
                        upper = now if end is None else min(now, end)
                        if upper > lower:
                            highs[position] += upper - lower
                    marks[position] = now
                    if counting:
                        counts[position] += 1
                value[code] = new

            for line in stream:
                if not line or line[0] in " \n":
                    continue
                head = line[0]
                if head == "#":
                    now = int(line[1:])
                    last = now
                elif head in "01":
                    code = line[1:].strip()
                    if code in value:
                        change(code, int(head))
                elif head in "xzXZ":
                    continue
                elif head in "bB":
                    bits, code = line[1:].split()
                    if code in value:
                        change(code, known_bits(bits.lower(), widths[code], value[code]))
                elif head in "rR":
                    continue
                elif head == "$":
                    continue
                else:
                    raise VcdError(f"cannot read line '{line.strip()}'")

            stop = last if end is None else end
            if stop <= start:
                raise VcdError(f"the window {arguments.from_ns} to {stop * timescale_ps / 1000.0} ns is empty")
            for code in variables:
                current = value[code]
                width = widths[code]
                for position in range(width):
                    if current >> (width - 1 - position) & 1:
                        lower = max(since[code][position], start)
                        if stop > lower:
                            high[code][position] += stop - lower
            span = stop - start
            span_ns = span * timescale_ps / 1000.0

        count = 0
        with open(arguments.output, "w") as table:
            table.write(f"# window {arguments.from_ns} to {stop * timescale_ps / 1000.0} ns\n")
            for code, groups in variables.items():
                for position in range(widths[code]):
                    density = toggles[code][position] / span_ns
                    duty = high[code][position] / span
                    for bits in groups:
                        table.write(f"{bits[position]}\t{density:.6e}\t{duty:.6f}\n")
                        count += 1
        print(f"vcd_activity: {count} bits below {arguments.scope} over {span_ns:.3f} ns")
        return 0
    except (VcdError, OSError, ValueError, StopIteration) as error:
        print(f"vcd_activity: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
