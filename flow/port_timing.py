"""Port timing table of the integration note.

Reads the endpoint slacks that a sign-off run wrote for the functional mode
(SIGNOFF_DIR/timing/func/CORNER/sta.tsv: "slack, max or min, kind, ..., slack in
ns, endpoint, startpoint") and prints, for each interface, the worst setup
slack at SS and the worst hold slack at FF of the paths from its input ports
and to its output ports, as an RST table.

    python3 flow/port_timing.py build/signoff/ote

The table in doc/integration.rst (Port timing) is this script's output.
"""
import sys
from pathlib import Path

# Interface, port name prefix, as in doc/integration.rst (Ports and pin edges).
INTERFACES = [
    ("Ingress", "ing_"),
    ("Dispatch", "dsp_"),
    ("Completion", "cpl_"),
    ("Peer link", "peer_"),
    ("Pass-through in", "pt_in_"),
    ("Pass-through out", "pt_out_"),
    ("AHB-Lite", "ahb_"),
]


def read_slacks(path, delay):
    """Worst slack (ps) by (prefix, direction) for one corner's table."""
    if not path.is_file():
        sys.exit(f"port_timing: no {path}")
    worst = {}
    rows = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) != 7:
            sys.exit(f"port_timing: unparsed line in {path}: {line}")
        kind, slack, endpoint, startpoint = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
        rows += 1
        for _, prefix in INTERFACES:
            if kind.startswith("output") and endpoint.startswith(prefix):
                key = (prefix, "out")
            elif not kind.startswith("output") and startpoint.startswith(prefix):
                key = (prefix, "in")
            else:
                continue
            worst[key] = min(worst.get(key, float("inf")), slack)
    if not rows:
        sys.exit(f"port_timing: no {delay} slacks in {path}")
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_timing.py SIGNOFF_DIR")
    base = Path(sys.argv[1]) / "timing" / "func"
    setup = read_slacks(base / "SS" / "sta.tsv", "max")
    hold = read_slacks(base / "FF" / "sta.tsv", "min")
    header = ("Interface", "Direction", "Setup at SS", "Hold at FF")
    rows = []
    for name, prefix in INTERFACES:
        for direction, label in (("in", "from inputs"), ("out", "to outputs")):
            key = (prefix, direction)
            if key not in setup and key not in hold:
                continue
            if key not in setup or key not in hold:
                sys.exit(f"port_timing: {name} {label} has a setup or a hold slack only")
            rows.append((f"{name} ``{prefix}*``", label, f"{setup[key]:+.1f} ps", f"{hold[key]:+.1f} ps"))
    for name, prefix in INTERFACES:
        if not any((prefix, d) in setup for d in ("in", "out")):
            sys.exit(f"port_timing: no path of {name} ({prefix}*) in the tables")
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
