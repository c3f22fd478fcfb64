#!/usr/bin/env python3
import argparse
import re

from bench_ports import declare, read_ports

CHAIN = re.compile(r"^chain scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) polarity_at_out ([01])$")
BLOCK = re.compile(r"^\s+block (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] ([01])$")
FLOP = re.compile(r"^\s+\d+ \S+ [01]$")


def read_chains(path):
    """{scan_in index: {out, length, polarity, blocks: [(instance, in, out, polarity at its input)], parts}}

    parts lists the chain in order: the number of the level's own flops in each run between blocks, and
    each block as (instance, in).
    """
    chains = {}
    chain = None
    for line in open(path):
        line = line.rstrip()
        found = CHAIN.match(line)
        if found:
            index, out, length, polarity = map(int, found.groups())
            if index in chains:
                raise SystemExit("%s: scan_in[%d] has two chains" % (path, index))
            chain = chains[index] = {"out": out, "length": length, "polarity": polarity, "blocks": [], "parts": [0]}
            continue
        if line.startswith("#") or not line:
            continue
        if chain is None:
            raise SystemExit("%s: a chain element before any chain" % path)
        found = BLOCK.match(line)
        if found:
            instance, block_in, block_out, polarity = found.groups()
            chain["blocks"].append((instance, int(block_in), int(block_out), int(polarity)))
            chain["parts"] += [(instance, int(block_in)), 0]
        elif FLOP.match(line):
            chain["parts"][-1] += 1
        else:
            raise SystemExit("%s: unreadable line: %s" % (path, line))
    if not chains:
        raise SystemExit("%s: no chain" % path)

    # The flops listed, before a block or after it, must add up to the chain's length.
    for index, chain in chains.items():
        listed = sum(part for part in chain["parts"] if isinstance(part, int))
        if listed != chain["length"]:
            raise SystemExit("%s: scan_in[%d] lists %d flops for a length of %d" % (path, index, listed, chain["length"]))
    return chains


# The flops from scan_in to scan_out, and whether scan_out carries the complement of the bit at scan_in.
# Inside a block the chain of the block's own record counts.
def resolve(chain, block_chains):
    length = chain["length"]
    inverted = chain["polarity"]
    for instance, block_in, block_out, polarity in chain["blocks"]:
        inner = block_chains.get(block_in)
        if inner is None or inner["out"] != block_out or inner["blocks"]:
            raise SystemExit("%s: no chain from scan_in[%d] to scan_out[%d] in its block's record"
                             % (instance, block_in, block_out))
        length += inner["length"]
        inverted ^= polarity ^ inner["polarity"]
    return length, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-chains", help="record of the chains of the blocks that the top's chains cross")
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--extra", type=int, default=200, help="bits compared on each chain beyond its length")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    chains = read_chains(args.chains)
    block_chains = read_chains(args.block_chains) if args.block_chains else {}

    # Every scan_in bit starts a chain, and every chain ends on its own scan_out bit.
    width = ports.get("scan_in", (None, 0))[1]
    if not width or ports.get("scan_out", (None, 0))[1] != width:
        raise SystemExit("%s: scan_in and scan_out missing or of different widths" % args.top)
    if sorted(chains) != list(range(width)):
        raise SystemExit("%s: chains start at scan_in %s, not at each of its %d bits" % (args.chains, sorted(chains), width))
    if sorted(chain["out"] for chain in chains.values()) != list(range(width)):
        raise SystemExit("%s: chains do not end on each scan_out bit once" % args.chains)

    # Each chain of a block instance is crossed once.
    crossed = [(instance, block_in) for chain in chains.values() for instance, block_in, _, _ in chain["blocks"]]
    for entry in set(crossed):
        if crossed.count(entry) > 1:
            raise SystemExit("%s: %s scan_in[%d] lies on %d chains" % (args.chains, entry[0], entry[1], crossed.count(entry)))

    order = sorted(chains)
    resolved = [resolve(chains[index], block_chains) for index in order]
    lengths = [length for length, inverted in resolved]
    if min(lengths) < 1:
        raise SystemExit("%s: a chain without flops" % args.chains)
    cycles = max(lengths) + args.extra
    clocks = [name for name in args.clocks.split(",") if name]
    for clock in clocks:
        if clock not in ports:
            raise SystemExit("%s: no clock port %s" % (args.top, clock))

    # Held inputs in shift mode
    held = {"scan_en": 1, "test_mode": 1}
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines += ["  localparam int CHAINS = %d;" % len(order),
              "  localparam int CYCLES = %d;" % cycles,
              "  localparam int IN_PORT [CHAINS] = '{%s};" % ", ".join(str(index) for index in order),
              "  localparam int OUT_PORT [CHAINS] = '{%s};" % ", ".join(str(chains[index]["out"]) for index in order),
              "  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(length) for length in lengths),
              "  localparam bit INVERTED [CHAINS] = '{%s};" % ", ".join(str(inverted) for length, inverted in resolved),
              ""]

    # PORTS
    lines.append("  logic shift_clk = 1'b0;")
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if direction == "output":
            lines.append(declare(name, size, "wire"))
        elif name in clocks:
            connections.append("    .%s(shift_clk)" % name)
            continue
        elif name == "scan_in":
            lines.append(declare(name, size, "logic"))
        else:
            value = held.get(name, 1 if name.endswith("_n") else 0)
            lines.append(declare(name, size, "logic", "'1" if value else "'0"))
        connections.append("    .%s(%s)" % (name, name))
    lines += ["",
              "  // The tester drives every clock pin at 100 MHz in shift mode.",
              "  always #5 shift_clk = ~shift_clk;",
              "",
              "  %s dut (" % args.top,
              ",\n".join(connections),
              "  );",
              ""]

    # SHIFT AND COMPARE
    # The bit driven before the rising edge k leaves the chain's last flop before edge k + LENGTH.
    lines += """  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          logic seen;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          seen = scan_out[OUT_PORT[chain]];
          compared[chain]++;
          if (seen !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
              first_seen[chain] = seen;
            end
          end
        end
        pattern[chain][cycle] = 1'($urandom);
        scan_in[IN_PORT[chain]] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        $display("pass scan_in[%0d] to scan_out[%0d]: %0d flops, %0s, %0d bits compared", IN_PORT[chain],
                 OUT_PORT[chain], LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted", compared[chain]);
      else
        $display("FAIL scan_in[%0d] to scan_out[%0d]: %0d flops, %0s: %0d of %0d bits differ, first at shift %0d (%b)",
                 IN_PORT[chain], OUT_PORT[chain], LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted",
                 mismatches[chain], compared[chain], first_mismatch[chain], first_seen[chain]);
    end
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (mismatches[chain] != 0)
          failed++;
      if (failed != 0)
        $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      else
        $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule""".split("\n")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print("%s: %d chains of %s flops, %d shifts" % (args.output, len(order), ", ".join(map(str, lengths)), cycles))
    for index in order:
        if not chains[index]["blocks"]:
            continue
        words = []
        for part in chains[index]["parts"]:
            if isinstance(part, tuple):
                words.append("%s scan_in[%d] (%d)" % (part[0], part[1], block_chains[part[1]]["length"]))
            elif part:
                words.append("%d of %s" % (part, args.top))
        print("  scan_in[%d]: %s" % (index, " + ".join(words)))


if __name__ == "__main__":
    main()
