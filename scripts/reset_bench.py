#!/usr/bin/env python3
import argparse
import re

from bench_ports import declare, read_ports

# Outputs that must be known once the reset has acted
CONTROL = re.compile(r"(valid|ready|credit|resp)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="RTL file or netlist that holds the top's port list")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", default="clk", help="clock ports; the second runs at half the rate of the first")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles run after each reset ends")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.ports, args.top)
    clocks = args.clocks.split(",")
    for clock in clocks:
        if clock not in ports:
            raise SystemExit("%s: no clock port %s" % (args.top, clock))
    resets = sorted(name for name, (direction, width) in ports.items() if direction == "input" and name.endswith("rst_n"))
    checked = sorted(name for name, (direction, width) in ports.items()
                     if direction == "output" and CONTROL.search(name))
    if not resets or not checked:
        raise SystemExit("%s: no reset input or no control output" % args.top)

    lines = ["`timescale 1ps/1ps", "", "module reset_x_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        if direction == "output":
            lines.append(declare(name, width, "wire"))
        elif name in resets:
            lines.append(declare(name, width, "logic", "1'b0"))
        elif name not in clocks:
            lines.append(declare(name, width, "logic", "'0"))
    for clock in clocks:
        lines.append(declare(clock, 1, "logic", "1'b0"))

    # CLOCKS
    # Periods are rounded to whole picoseconds. A divided clock rises with every other edge of the first.
    lines += ["",
              "  always #556 %s = ~%s;" % (clocks[0], clocks[0])]
    for clock in clocks[1:]:
        lines.append("  always #1112 %s = ~%s;" % (clock, clock))
    lines += ["",
              "  %s dut (" % args.top,
              ",\n".join("    .%s(%s)" % (name, name) for name in sorted(ports)),
              "  );",
              ""]

    # CHECK
    # A reset has acted by the fourth rising edge of the slowest clock after its pin falls. From then on
    # every control output is checked at each falling edge of the first clock.
    lines.append("  localparam int CHECKED = %d;" % len(checked))
    lines.append("  string names [CHECKED] = '{%s};" % ", ".join('"%s"' % name for name in checked))
    lines.append("  logic checking = 1'b0;")
    lines.append('  string phase = "";')
    lines.append("  int unknown = 0;")
    lines.append("")
    lines.append("  function automatic logic [CHECKED-1:0] unknown_outputs();")
    for index, name in enumerate(checked):
        lines.append("    unknown_outputs[%d] = $isunknown(%s);" % (index, name))
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic string value_of(int index);")
    lines.append("    case (index)")
    for index, name in enumerate(checked):
        lines.append('      %d: return $sformatf("%%b", %s);' % (index, name))
    lines.append('      default: return "";')
    lines.append("    endcase")
    lines.append("  endfunction")
    slow = clocks[-1]
    template = """
  always @(negedge %(fast)s)
    if (checking) begin
      logic [CHECKED-1:0] found;
      found = unknown_outputs();
      for (int index = 0; index < CHECKED; index++)
        if (found[index]) begin
          if (unknown < 20)
            $display("FAIL %%0s is %%0s at %%0t ps, %%0s", names[index], value_of(index), $time, phase);
          unknown++;
        end
    end

  initial begin
    // Both resets from the start, in which every register is unknown
    phase = "both resets asserted";
    repeat (4) @(posedge %(slow)s);
    checking = 1'b1;
    repeat (4) @(posedge %(slow)s);
    @(negedge %(fast)s);
%(release_all)s
    phase = "after both resets";
    repeat (%(cycles)d) @(posedge %(fast)s);
"""
    lines += (template % {
        "fast": clocks[0], "slow": slow, "cycles": args.cycles,
        "release_all": "\n".join("    %s = 1'b1;" % reset for reset in resets)}).rstrip("\n").split("\n")

    # Each reset alone, in mid-run
    for reset in resets:
        lines += ["",
                  "    // %s alone" % reset,
                  "    @(negedge %s);" % clocks[0],
                  "    %s = 1'b0;" % reset,
                  '    phase = "%s asserted alone";' % reset,
                  "    repeat (8) @(posedge %s);" % slow,
                  "    @(negedge %s);" % clocks[0],
                  "    %s = 1'b1;" % reset,
                  '    phase = "after %s alone";' % reset,
                  "    repeat (%d) @(posedge %s);" % (args.cycles, clocks[0])]
    lines += ["",
              "    if (unknown != 0)",
              '      $error("RESET X FAIL: %0d unknown control outputs seen", unknown);',
              "    else",
              '      $display("RESET X PASS: %d control outputs known after every reset");' % len(checked),
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    open(args.output, "w").write("\n".join(lines) + "\n")
    print("%s: %s checked after %s" % (args.output, ", ".join(checked), ", ".join(resets)))


if __name__ == "__main__":
    main()
