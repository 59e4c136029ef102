import argparse
import pathlib
import re
import sys

GROUPS = [
    ("re_* inputs", "input", lambda name: name.startswith("re_") and name != "re_tready"),
    ("res_tready", "input", lambda name: name == "res_tready"),
    ("rst_n", "input", lambda name: name == "rst_n"),
    ("re_tready", "output", lambda name: name == "re_tready"),
    ("res_* outputs", "output", lambda name: name.startswith("res_") and name != "res_tready"),
]

# Figures of a port: the first two numbers of its line. A larger setup, hold
# or late output and a smaller early output are on the safe side.
FIGURES = {
    "input": [("setup", 0, max, 1), ("hold", 1, max, 1)],
    "output": [("clock to output, late", 0, max, 1), ("clock to output, early", 1, min, -1)],
}


def read_ports(path):
    text = path.read_text()
    if "port_timing: done" not in text:
        sys.exit(f"model_accuracy: {path} did not finish")
    ports = {}
    for kind, name, first, second in re.findall(
        r"^port_timing: (input|output) (\S+) \w+ (\S+) \w+ (\S+)$", text, re.M
    ):
        ports[name] = (kind, float(first), float(second))
    unconstrained = re.findall(r"^port_timing: \w+ (\S+) unconstrained$", text, re.M)
    return ports, unconstrained, text


def read_latency(text, path):
    match = re.search(r"rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency", text, re.S)
    if not match:
        sys.exit(f"model_accuracy: no clock latency in {path}")
    return float(match[1]), float(match[2])


def read_clock_tree(path):
    # Rising edge at the first clock slew of the table, which is zero.
    text = path.read_text()
    found = {}
    for kind in ("min", "max"):
        match = re.search(
            rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\(\w+\) \{{\s*values\(\"([-0-9.]+)", text, re.S
        )
        if not match:
            sys.exit(f"model_accuracy: {path} has no {kind}_clock_tree_path")
        found[kind] = float(match[1])
    return found["min"], found["max"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="logs named CORNER_VIEW.log")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "MODEL_LIB"), required=True)
    args = parser.parse_args()

    print(f"{'corner':6}  {'ports':13}  {'figure':22}  {'OpenSTA':>8}  {'router':>8}  {'model':>8}  "
          f"{'pessimism vs OpenSTA':>21}  {'vs router':>14}")
    for corner, library in args.corner:
        logs = {view: read_ports(args.folder / f"{corner}_{view}.log") for view in ("opensta", "router", "model")}
        names = set(logs["opensta"][0])
        for view, (ports, unconstrained, _) in logs.items():
            if set(ports) != names:
                sys.exit(f"model_accuracy: {corner} {view} times other ports than the netlist")
            if unconstrained:
                print(f"model_accuracy: {corner} {view}: no path at {', '.join(unconstrained)}")

        for group, kind, member in GROUPS:
            group_names = sorted(name for name in names if member(name) and logs["opensta"][0][name][0] == kind)
            if not group_names:
                sys.exit(f"model_accuracy: no port in group {group}")
            for figure, index, worst, sign in FIGURES[kind]:
                values = {view: [logs[view][0][name][index + 1] for name in group_names] for view in logs}
                margins = {
                    view: [sign * (model - block) for model, block in zip(values["model"], values[view])]
                    for view in ("opensta", "router")
                }
                print(f"{corner:6}  {group:13}  {figure:22}  {worst(values['opensta']):8.1f}  "
                      f"{worst(values['router']):8.1f}  {worst(values['model']):8.1f}  "
                      f"{min(margins['opensta']):9.1f} to {max(margins['opensta']):5.1f}  "
                      f"{min(margins['router']):5.1f} to {max(margins['router']):5.1f}")

        early, late = read_clock_tree(pathlib.Path(library))
        measured = {view: read_latency(logs[view][2], view) for view in ("opensta", "router")}
        for figure, index, model in (("insertion, latest", 1, late), ("insertion, earliest", 0, early)):
            print(f"{corner:6}  {'clk':13}  {figure:22}  {measured['opensta'][index]:8.1f}  "
                  f"{measured['router'][index]:8.1f}  {model:8.1f}  "
                  f"{model - measured['opensta'][index]:21.1f}  {model - measured['router'][index]:14.1f}")
        skews = [measured[view][1] - measured[view][0] for view in ("opensta", "router")]
        print(f"{corner:6}  {'clk':13}  {'latest less earliest':22}  {skews[0]:8.1f}  {skews[1]:8.1f}  {late - early:8.1f}")
    print("Pessimism is the model's figure less the block's, per port, signed so that a positive value is on the safe")
    print("side; the range covers every port of the group. On the clk rows it is the plain difference.")


if __name__ == "__main__":
    main()
