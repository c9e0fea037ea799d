import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import ChainError, read_netlist  # noqa: E402

PARTITIONS = 8
GRID_BANKS = 4
QUEUE_BANKS = 8
MACROS_PER_PARTITION = GRID_BANKS + QUEUE_BANKS
GRID_SRAM = "fakeram_256x128"
QUEUE_SRAM = "fakeram7_128x64"

# TAP, from the interface specification, section TAP
IR_LENGTH = 4
IR_CAPTURE = 0b0001
IR_MBIST_START = 0b1000
IR_MBIST_RESULT = 0b1001
RESULT_LENGTH = 98

# Control port registers
CTRL = 0x004
CTRL_MBIST = 1 << 1
STATUS = 0x008
STATUS_BUSY = 1 << 2
STATUS_DONE = 1 << 3
STATUS_FAIL = 1 << 4
MBIST_RESULT = 0x040

# WAIT
# The interface bounds a run to 20,000 clk cycles. A two-bit poll of MBIST_RESULT takes seven tck
# cycles from Run-Test/Idle and back, and a status read on the control port at least three
# ctl_clk cycles, so these limits cover the bound at any tck up to 25 MHz. Each adds a tenth for
# the synchronizers between the clocks.
CYCLE_LIMIT = 20000
CLK_PERIOD_NS = 0.9042
TCK_PERIOD_NS = 40.0
POLL_TCK_CYCLES = 7
TAP_POLL_LIMIT = math.ceil(1.1 * CYCLE_LIMIT * CLK_PERIOD_NS / (POLL_TCK_CYCLES * TCK_PERIOD_NS))
CSR_POLL_LIMIT = math.ceil(1.1 * CYCLE_LIMIT / (2 * 3))

RESET_CYCLES = 16
SETTLE_CYCLES = 32


def macro_instances(top_path, partition_path):
    """Instance path of each macro by its number, 12p + b, from the netlists."""
    top_modules = read_netlist(top_path)
    partition_modules = read_netlist(partition_path)
    instantiated = {cell for module in top_modules.values() for cell, _ in module.instances.values()}
    partitions = [name for name in partition_modules if name in instantiated]
    if len(partitions) != 1:
        raise ChainError(f"the top instantiates {len(partitions)} modules of {partition_path}")
    partition = partitions[0]
    tops = [name for name in top_modules if name != partition]
    if len(tops) != 1:
        raise ChainError(f"{top_path} holds {len(tops)} top modules")

    streams = {}
    for name, (cell, _) in top_modules[tops[0]].instances.items():
        if cell != partition:
            continue
        match = re.fullmatch(r"u_stream(\d+)", name)
        if not match:
            raise ChainError(f"partition instance {name} is not named u_stream<p>")
        streams[int(match.group(1))] = name
    if sorted(streams) != list(range(PARTITIONS)):
        raise ChainError(f"partition instances {sorted(streams)}, expected 0 to {PARTITIONS - 1}")

    banks = {GRID_SRAM: {}, QUEUE_SRAM: {}}
    for name, (cell, _) in partition_modules[partition].instances.items():
        if cell not in banks:
            continue
        match = re.search(r"g_bank\[(\d+)\]", name)
        if not match:
            raise ChainError(f"{cell} {name} has no bank index")
        banks[cell][int(match.group(1))] = name
    if sorted(banks[GRID_SRAM]) != list(range(GRID_BANKS)):
        raise ChainError(f"grid banks {sorted(banks[GRID_SRAM])}, expected 0 to {GRID_BANKS - 1}")
    if sorted(banks[QUEUE_SRAM]) != list(range(QUEUE_BANKS)):
        raise ChainError(f"queue banks {sorted(banks[QUEUE_SRAM])}, expected 0 to {QUEUE_BANKS - 1}")

    macros = []
    for stream in range(PARTITIONS):
        for bank in range(GRID_BANKS):
            macros.append((f"{streams[stream]}/{banks[GRID_SRAM][bank]}", GRID_SRAM))
        for bank in range(QUEUE_BANKS):
            macros.append((f"{streams[stream]}/{banks[QUEUE_SRAM][bank]}", QUEUE_SRAM))
    return macros


def hex_digits(bits):
    return (bits + 3) // 4


def write_sequence(path, macros, top_path, partition_path):
    everything = (1 << RESULT_LENGTH) - 1
    result_width = hex_digits(RESULT_LENGTH)
    lines = [
        f"# MBIST of zircon_redm, macro names from {os.path.basename(top_path)} and "
        f"{os.path.basename(partition_path)}",
        "# A tester plays the tap lines or the csr lines, and every other line in both cases.",
        "",
        "# POWER-UP",
        "pin test_mode 0",
        "pin scan_en 0",
        "pin tms 1",
        "pin trst_n 0",
        "pin rst_n 0",
        "pin ctl_rst_n 0",
        f"clk {RESET_CYCLES}",
        "pin rst_n 1",
        "pin ctl_rst_n 1",
        "pin trst_n 1",
        f"clk {SETTLE_CYCLES}",
        "",
        "# START AND READ-BACK THROUGH THE TAP",
        "tap reset",
        f"tap ir {IR_LENGTH} {IR_MBIST_START:x} expect {IR_CAPTURE:x} mask {(1 << IR_LENGTH) - 1:x}",
        "tap dr 1 1",
        f"tap ir {IR_LENGTH} {IR_MBIST_RESULT:x} expect {IR_CAPTURE:x} mask {(1 << IR_LENGTH) - 1:x}",
        f"tap poll 2 0 expect 1 mask 3 limit {TAP_POLL_LIMIT}",
        f"tap dr {RESULT_LENGTH} 0 expect {1:0{result_width}x} mask {everything:0{result_width}x}",
        "",
        "# START AND READ-BACK THROUGH THE CONTROL PORT",
        f"csr write {CTRL:03x} {CTRL_MBIST:08x}",
        f"csr poll {STATUS:03x} expect {STATUS_DONE:08x} mask {STATUS_BUSY | STATUS_DONE:08x} limit {CSR_POLL_LIMIT}",
        f"csr read {STATUS:03x} expect {STATUS_DONE:08x} mask {STATUS_BUSY | STATUS_DONE | STATUS_FAIL:08x}",
    ]
    for register in range(3):
        lines.append(f"csr read {MBIST_RESULT + 4 * register:03x} expect {0:08x} mask {0xFFFFFFFF:08x}")
    lines += ["", "# MACROS, 0 FOR A PASS"]
    for number, (name, cell) in enumerate(macros):
        lines.append(f"macro {number} {name} {cell} tap {2 + number} "
                     f"csr {MBIST_RESULT + 4 * (number // 32):03x} {number % 32} expect 0")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the MBIST sequence of the top for a tester.")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--out", required=True, help="sequence file")
    arguments = parser.parse_args()
    try:
        macros = macro_instances(arguments.top, arguments.partition)
    except ChainError as error:
        print(f"mbist_sequence: {error}")
        return 1
    directory = os.path.dirname(arguments.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    write_sequence(arguments.out, macros, arguments.top, arguments.partition)
    print(f"mbist_sequence: {len(macros)} macros written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
