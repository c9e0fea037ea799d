import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (inverting|non-inverting)$")
SEGMENT = re.compile(r"^segment (\S+) (\S+) (rise|fall) (\d+)$")
CELL = re.compile(r"^cell (\d+) (\S+) (\S+) ([01])$")
LOCKUP = re.compile(r"^lockup (\S+) (\S+) (\S+) (low|high) ([01])$")


class MapError(Exception):
    pass


def read_map(path):
    chains = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if not line or line.startswith("#"):
                continue
            match = CHAIN.match(line)
            if match:
                if current is not None:
                    raise MapError(f"{where}: chain {match.group(1)} starts before the last one ended")
                current = {"chain": int(match.group(1)), "scan_in": int(match.group(2)),
                           "scan_out": int(match.group(3)), "length": int(match.group(4)),
                           "inverting": match.group(5) == "inverting", "cells": [], "place": None,
                           "segment_left": 0}
                continue
            if current is None:
                raise MapError(f"{where}: {line!r} outside a chain")
            match = SEGMENT.match(line)
            if match:
                if current["segment_left"]:
                    raise MapError(f"{where}: segment starts with {current['segment_left']} cells of the last missing")
                if match.group(3) != "rise":
                    raise MapError(f"{where}: a falling-edge segment cannot be shifted by this testbench")
                current["place"] = match.group(1)
                current["segment_left"] = int(match.group(4))
                continue
            match = CELL.match(line)
            if match:
                position, name, _, polarity = match.groups()
                if int(position) != len(current["cells"]):
                    raise MapError(f"{where}: cell at position {position}, expected {len(current['cells'])}")
                if not current["segment_left"]:
                    raise MapError(f"{where}: cell outside its segment")
                place = current["place"]
                if place != "top":
                    if not name.startswith(place + "/"):
                        raise MapError(f"{where}: cell {name} is not in {place}")
                    name = name[len(place) + 1:]
                current["cells"].append((place, name, int(polarity)))
                current["segment_left"] -= 1
                continue
            if LOCKUP.match(line):
                continue
            if line == "end":
                if current["segment_left"]:
                    raise MapError(f"{where}: chain {current['chain']} ends inside a segment")
                if len(current["cells"]) != current["length"]:
                    raise MapError(f"{where}: chain {current['chain']} lists {len(current['cells'])} cells, "
                                   f"its length is {current['length']}")
                chains.append(current)
                current = None
                continue
            raise MapError(f"{where}: cannot read {line!r}")
    if current is not None:
        raise MapError(f"{path}: chain {current['chain']} has no end")
    if not chains:
        raise MapError(f"{path}: no chain")
    return chains


def reference(place, name):
    scope = "dut" if place == "top" else f"dut.{place}"
    return f"{scope}.\\{name} .QN"


def write_include(chains, path, source):
    total = sum(len(chain["cells"]) for chain in chains)
    with open(path, "w") as output:
        output.write(f"// Written by tests/scan_map.py from {source}.\n")
        output.write(f"wire [{total - 1}:0] cell_bit;\n\n")
        output.write("task automatic load_map();\n")
        output.write(f"  map_chains = {len(chains)};\n")
        first = 0
        for index, chain in enumerate(chains):
            output.write(f"  map_scan_in[{index}] = {chain['scan_in']}; map_scan_out[{index}] = {chain['scan_out']}; "
                         f"map_length[{index}] = {chain['length']}; map_inverting[{index}] = "
                         f"{int(chain['inverting'])}; map_first[{index}] = {first};\n")
            first += len(chain["cells"])
        output.write("endtask\n\n")
        # A scan flop stores its SI and drives only QN, and the polarity says whether SI carries scan_in inverted.
        position = 0
        for chain in chains:
            for place, name, polarity in chain["cells"]:
                inversion = "" if polarity else "~"
                output.write(f"assign cell_bit[{position}] = {inversion}{reference(place, name)};\n")
                position += 1


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench's include from a chain map.")
    parser.add_argument("map")
    parser.add_argument("include")
    arguments = parser.parse_args()
    try:
        chains = read_map(arguments.map)
        if sorted(chain["chain"] for chain in chains) != list(range(len(chains))):
            raise MapError(f"{arguments.map}: chains are not numbered 0 to {len(chains) - 1}")
        chains.sort(key=lambda chain: chain["chain"])
        write_include(chains, arguments.include, arguments.map)
    except (MapError, OSError) as error:
        print(f"scan_map: {error}")
        return 1
    print(f"scan_map: {len(chains)} chains, {sum(len(chain['cells']) for chain in chains)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
