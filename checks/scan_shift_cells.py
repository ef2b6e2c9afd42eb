import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from scan_chains import DescriptionError, Netlist, NetlistError, cell_pins, counted, described, read_description


BENCH_CLOCKS = ("clk", "axi_aclk")
TRACE_DIFFERS = 3     # exit status when only the clock tracing disagrees with the description


def fail(message):
    print(f"SCAN-SHIFT FAIL: {message}")
    sys.exit(1)


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description")
    parser.add_argument("netlist")
    parser.add_argument("models")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        chains = read_description(args.description)
    except OSError as error:
        fail(f"no scan chain description: {error}")
    except DescriptionError as error:
        fail(str(error))
    try:
        netlist = Netlist(args.netlist, cell_pins(args.models))
    except (OSError, NetlistError) as error:
        fail(str(error))

    # DESCRIPTION AGAINST NETLIST
    ports = sorted(netlist.port_bits("scan_in"))
    indices = [chain["index"] for chain in chains]
    if indices != ports:
        fail(f"the description lists chains {indices}, the netlist has scan_in ports {ports}")
    listed = set()
    traced = []
    for chain in chains:
        for position, (name, clock, _) in enumerate(chain["cells"], 1):
            if name not in netlist.cells:
                fail(f"cell {name} of chain {chain['index']} in the description is not in the netlist")
            if not netlist.is_scan_flop(name):
                fail(f"cell {name} of chain {chain['index']} in the description is not a scan flop")
            if clock not in BENCH_CLOCKS:
                fail(f"cell {name} of chain {chain['index']} is on clock {clock} in the description, "
                     f"the testbench drives only {' and '.join(BENCH_CLOCKS)}")
            source, inverted = netlist.clock_of(name)
            if (source, inverted) != (clock, 0):
                traced.append(f"cell {name} of chain {chain['index']} is clocked from {described(source, inverted)}, "
                              f"the description gives {clock}")
            listed.add(name)
    missing = sorted(set(netlist.scan_flops()) - listed)
    if missing:
        fail(f"{counted(len(missing), 'scan flop')} of the netlist not in the description, such as {missing[0]}")

    # TESTBENCH INCLUDE
    lines = [
        f"localparam integer CHAINS = {len(chains)};",
        f"localparam integer LONGEST = {max(len(chain['cells']) for chain in chains)};",
        "",
        "function integer chain_length(input integer chain);",
        "  case (chain)",
    ]
    lines += [f"    {chain['index']}: chain_length = {len(chain['cells'])};" for chain in chains]
    lines += [
        "    default: chain_length = 0;",
        "  endcase",
        "endfunction",
        "",
        "function chain_polarity(input integer chain);",
        "  case (chain)",
    ]
    lines += [f"    {chain['index']}: chain_polarity = 1'b{chain['polarity']};" for chain in chains]
    lines += [
        "    default: chain_polarity = 1'bx;",
        "  endcase",
        "endfunction",
        "",
        "task check_cells;",
        "  begin",
    ]
    for chain in chains:
        for position, (name, _, polarity) in enumerate(chain["cells"], 1):
            lines.append(f"    check_cell({chain['index']}, {position}, 1'b{polarity}, {quoted(name)}, dut.\\{name} .Q);")
    lines += ["  end", "endtask", "", "task describe_clocks;", "  begin"]
    for chain in chains:
        first = 1
        for position, (_, clock, _) in enumerate(chain["cells"], 1):
            if position == len(chain["cells"]) or chain["cells"][position][1] != clock:
                lines.append(f"    describe_clock({chain['index']}, {first}, {position}, {quoted(clock)});")
                first = position + 1
    lines += ["  end", "endtask"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = sum(len(chain["cells"]) for chain in chains)
    print(f"Described {len(chains)} chains over all {total} scan flops of {args.netlist}")

    # The simulation judges the clock field on its own, so a tracing that disagrees
    # is reported here and the simulation still runs.
    if traced:
        print(f"Traced clocks: {counted(len(traced), 'cell')} not as described, first {traced[0]}")
        sys.exit(TRACE_DIFFERS)


if __name__ == "__main__":
    main()
