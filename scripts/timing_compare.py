import argparse
import re
import sys

NUMBER = r"-?\d+\.\d+"
PARTS = ["slack", "launch", "external", "cell", "net", "capture", "uncertainty", "crpr", "check"]


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        # Bounds set by set_max_delay -ignore_clock_latency have no clock and are left out.
        if "slack (" not in block or "edge)" not in block:
            continue
        yield parse(block)


def parse(block):
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    lines = block.splitlines()
    arrival_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    head = next(i for i, line in enumerate(lines) if "clock" in line and "edge)" in line)
    launch_lines = lines[head:arrival_at]
    capture_lines = lines[arrival_at + 1:]
    part = dict.fromkeys(PARTS, 0.0)
    edge = float(re.findall(NUMBER, launch_lines[0])[-1])

    # LAUNCH
    external = next((i for i, line in enumerate(launch_lines) if "external delay" in line), None)
    if external is not None:
        boundary = external
        part["external"] = float(re.findall(NUMBER, launch_lines[external])[-2])
        reference = launch_lines[external - 1]
        part["reference"] = reference.split()[-2]
    else:
        boundary = next(i for i, line in enumerate(launch_lines) if start + "/" in line)
        part["reference"] = ""
    part["launch"] = float(re.findall(NUMBER, launch_lines[boundary - (1 if external is not None else 0)])[-1]) - edge
    data_pin = end
    for line in launch_lines[boundary + 1:]:
        add_delay(line, part)
        fields = line.split()
        if len(fields) >= 3 and fields[-3] in ("^", "v"):
            data_pin = fields[-2]

    # CAPTURE
    capture_edge = None
    for line in capture_lines:
        numbers = re.findall(NUMBER, line)
        if "edge)" in line and capture_edge is None:
            capture_edge = float(numbers[-1])
        elif end + "/" in line and capture_edge is not None and "capture_pin" not in part:
            part["capture"] = float(numbers[-1]) - capture_edge
            part["capture_pin"] = line.split()[-2]
        elif "clock uncertainty" in line:
            part["uncertainty"] = float(numbers[-2])
        elif "reconvergence pessimism" in line:
            part["crpr"] = float(numbers[-2])
        elif re.search(r"library (setup|hold) time|output external delay|max_delay|min_delay", line) and numbers:
            part["check"] += float(numbers[-2])
        elif "slack (" in line:
            part["slack"] = float(numbers[-1])
            break
    # A partition or SRAM endpoint is named by its instance, so paths are keyed by the data pin.
    return data_pin, start, part


def add_delay(line, part):
    fields = line.split()
    if len(fields) < 5 or fields[-3] not in ("^", "v"):
        return
    numbers = re.findall(NUMBER, line)
    # A line with fanout is a driver's output (cell delay), and a pin line without it is a load (net delay).
    if re.match(r"\s+\d+\s", line):
        part["cell"] += float(numbers[-2])
    else:
        part["net"] += float(numbers[-2])


def load(file_name):
    found = {}
    with open(file_name) as report:
        for end, start, part in paths(report.read()):
            if end not in found:
                found[end] = (start, part)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--way", action="append", nargs=2, metavar=("NAME", "REPORT"), required=True)
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()
    ways = [(name, load(report)) for name, report in arguments.way]
    reference_name, reference = ways[-1]
    ends = sorted(reference, key=lambda end: reference[end][1]["slack"])[: arguments.count]
    writer = sys.stdout
    writer.write("endpoint\tstartpoint\tway\t" + "\t".join(PARTS) + "\treference_pin\n")
    for end in ends:
        for name, found in ways:
            if end not in found:
                writer.write(f"{end}\t-\t{name}\tnot in report\n")
                continue
            start, part = found[end]
            values = "\t".join(f"{part[key]:.2f}" for key in PARTS)
            writer.write(f"{end}\t{start}\t{name}\t{values}\t{part['reference']}\n")


if __name__ == "__main__":
    main()
