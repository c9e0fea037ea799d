import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.DOTALL)


class LibertyError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\":
            continue
        yield token


def parse(text, path):
    """Groups as (name, arguments, attributes, children), attributes by name."""
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise LibertyError(f"{path}: ends inside a group")
        position += 1
        return stream[position - 1]

    def group(name):
        nonlocal position
        arguments = []
        while True:
            token = take()
            if token == ")":
                break
            if token != ",":
                arguments.append(token.strip('"'))
        if take() != "{":
            raise LibertyError(f"{path}: group {name} has no body")
        attributes = {}
        children = []
        while True:
            token = take()
            if token == "}":
                return (name, arguments, attributes, children)
            following = take()
            if following == ":":
                value = take()
                while stream[position] != ";":
                    value += " " + take()
                take()
                attributes[token] = value.strip('"')
            elif following == "(":
                start = position
                depth = 1
                while depth:
                    item = take()
                    depth += item == "("
                    depth -= item == ")"
                if position < len(stream) and stream[position] == "{":
                    position = start
                    children.append(group(token))
                else:
                    values = [item.strip('"') for item in stream[start:position - 1] if item != ","]
                    attributes.setdefault(token, []).append(values)
                    if position < len(stream) and stream[position] == ";":
                        take()
            else:
                raise LibertyError(f"{path}: cannot read {token} {following}")

    if take() != "library" or take() != "(":
        raise LibertyError(f"{path}: no library group")
    return group("library")


def clock_to_output(path):
    """First cell_rise value of each output's rising-edge arc from clk, in the library's time unit."""
    with open(path) as handle:
        library = parse(handle.read(), path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, expected one")
    arcs = {}
    for pin in cells[0][3]:
        if pin[0] not in ("pin", "bus") or pin[2].get("direction") != "output":
            continue
        for timing in (child for child in pin[3] if child[0] == "timing"):
            if timing[2].get("related_pin") != "clk" or timing[2].get("timing_type") != "rising_edge":
                continue
            rise = [child for child in timing[3] if child[0] == "cell_rise"]
            if rise and "values" in rise[0][2]:
                first = rise[0][2]["values"][0][0].split(",")[0]
                arcs[pin[1][0]] = float(first)
                break
    return cells[0][1][0], arcs


def main():
    parser = argparse.ArgumentParser(description="Check that a block's SS, TT and FF views are each of their own corner.")
    parser.add_argument("slow")
    parser.add_argument("typical")
    parser.add_argument("fast")
    arguments = parser.parse_args()
    try:
        views = [clock_to_output(path) for path in (arguments.slow, arguments.typical, arguments.fast)]
    except (LibertyError, OSError, ValueError) as error:
        print(f"liberty_corners: {error}")
        print("LIBERTY CORNERS FAIL")
        return 1
    names = {name for name, _ in views}
    if len(names) != 1:
        print(f"liberty_corners: the views describe {sorted(names)}")
        print("LIBERTY CORNERS FAIL")
        return 1
    common = sorted(set(views[0][1]) & set(views[1][1]) & set(views[2][1]))
    if not common:
        print("liberty_corners: no clock-to-output arc from clk in all three views")
        print("LIBERTY CORNERS FAIL")
        return 1
    # A view written with another corner loaded takes the slow clock-to-output.
    wrong = [pin for pin in common if not views[0][1][pin] > views[1][1][pin] > views[2][1][pin]]
    slow, typical, fast = (max(view[1][pin] for pin in common) for view in views)
    print(f"liberty_corners: {names.pop()}, {len(common)} clock-to-output arcs, longest SS {slow:.4g}, "
          f"TT {typical:.4g}, FF {fast:.4g}")
    for pin in wrong[:5]:
        print(f"liberty_corners: {pin} reads {views[0][1][pin]}, {views[1][1][pin]}, {views[2][1][pin]} "
              "at SS, TT and FF")
    if wrong:
        print(f"LIBERTY CORNERS FAIL: {len(wrong)} arcs not slower at SS than at TT and at TT than at FF")
        return 1
    print("LIBERTY CORNERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
