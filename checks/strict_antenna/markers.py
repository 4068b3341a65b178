"""Markers of the strict antenna deck (run.sh): each gate shape's worst
cumulative ratio, and a failure where one is over the allowed ratio."""
import argparse
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--allowed", type=float, required=True)
    args = parser.parse_args()
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"strict-antenna: {args.report} could not be read: {error}")
        return 1
    if root.find("categories") is None or root.find("items") is None:
        print(f"strict-antenna: {args.report} has no categories or items")
        return 1
    gates = {}
    for item in root.iter("item"):
        shape, ratio = None, None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                shape = text
            elif "sum_m1_" in text:
                try:
                    number = float(text.split()[-1])
                except ValueError:
                    print(f"strict-antenna: unread value {text!r}")
                    return 1
                ratio = number if ratio is None else max(ratio, number)
        if shape is None or ratio is None:
            print(f"strict-antenna: a marker without a shape or a cumulative ratio in {args.report}")
            return 1
        gates[shape] = max(gates.get(shape, 0.0), ratio)
    over = {shape: ratio for shape, ratio in gates.items() if ratio > args.allowed}
    for shape, ratio in sorted(gates.items(), key=lambda entry: -entry[1]):
        print(f"  {ratio:8.1f}  {shape}")
    print(f"strict-antenna: {len(gates)} gate shapes marked, {len(over)} over {args.allowed:g}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
