"""Writes the scan shift testbench for a netlist of dvf and its chain list."""

import re
import sys

CONTROLLED = {"clk", "axil_clk", "rst_n", "axil_rst_n", "scan_en", "scan_mode", "scan_in"}
CHAIN_PORTS = 8


def read_ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+dvf\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"scan_shift_tb: no module dvf in {netlist}")
    ports = []
    for direction, width, name in re.findall(
        r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?\\?([A-Za-z_][\w$]*)\s*;", match.group(2), re.M
    ):
        ports.append((direction, width.strip(), name))
    if not ports:
        sys.exit(f"scan_shift_tb: no port declarations in {netlist}")
    return ports


def read_lengths(chain_list):
    lengths = [0] * CHAIN_PORTS
    with open(chain_list) as handle:
        header = handle.readline().rstrip("\n")
        if header != "chain\tclock\tposition\tinstance":
            sys.exit(f"scan_shift_tb: unexpected header in {chain_list}: {header!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                sys.exit(f"scan_shift_tb: {chain_list}:{number}: cannot read {line!r}")
            chain = int(fields[0])
            if chain >= CHAIN_PORTS:
                sys.exit(f"scan_shift_tb: {chain_list}:{number}: chain {chain} has no port")
            lengths[chain] += 1
    if not any(lengths):
        sys.exit(f"scan_shift_tb: {chain_list} lists no chain")
    return lengths


def main():
    netlist, chain_list = sys.argv[1:3]
    ports = read_ports(netlist)
    lengths = read_lengths(chain_list)
    names = {name for _, _, name in ports}
    missing = CONTROLLED - names
    if missing:
        sys.exit(f"scan_shift_tb: the netlist lacks {sorted(missing)}")

    cycles = max(lengths) + 256
    declarations = []
    for direction, width, name in ports:
        if name in CONTROLLED:
            continue
        kind = "logic" if direction == "input" else "wire"
        value = " = '0" if direction == "input" else ""
        declarations.append(f"{kind} {width + ' ' if width else ''}{name}{value};")

    print(f"""module tb_scan_shift;

  localparam int CYCLES = {cycles};
  localparam int LENGTH [{CHAIN_PORTS}] = '{{{", ".join(str(n) for n in lengths)}}};

  logic clk = 0;
  logic axil_clk = 0;
  logic rst_n = 1;
  logic axil_rst_n = 1;
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [{CHAIN_PORTS - 1}:0] scan_in = '0;
{chr(10).join("  " + line for line in declarations)}

  dvf dut (.*);

  // Shifting loads random bits into every flop, so the SRAMs see random enables
  // here. Their models' access checks judge functional runs only.
  initial $assertoff;

  // PATTERN
  bit pattern [{CHAIN_PORTS}][CYCLES + 1];
  initial begin
    int unsigned state;
    state = 32'h1d872b41;
    for (int chain = 0; chain < {CHAIN_PORTS}; chain++)
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[7];
      end
  end

  // SHIFT
  // Both clock ports run together, as on the tester. The last flop of a chain
  // shows the bit that entered LENGTH cycles earlier, inverted once for every
  // flop, since the scan flops have only QN.
  int compared [{CHAIN_PORTS}];
  int mismatches [{CHAIN_PORTS}];
  initial begin
    int failed;
    #10;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < {CHAIN_PORTS}; chain++) scan_in[chain] = pattern[chain][cycle];
      #5 clk = 1; axil_clk = 1;
      #5 clk = 0; axil_clk = 0;
      for (int chain = 0; chain < {CHAIN_PORTS}; chain++) begin
        bit expected;
        if (LENGTH[chain] == 0 || cycle < LENGTH[chain]) continue;
        expected = pattern[chain][cycle - LENGTH[chain] + 1] ^ bit'(LENGTH[chain] % 2);
        compared[chain]++;
        if (scan_out[chain] != expected) mismatches[chain]++;
      end
    end

    failed = 0;
    for (int chain = 0; chain < {CHAIN_PORTS}; chain++) begin
      if (LENGTH[chain] == 0) continue;
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches",
               chain, LENGTH[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < 256) failed++;
    end
    if (failed) $display("scan_shift: FAIL (%0d chains)", failed);
    else $display("scan_shift: PASS");
    $finish;
  end

endmodule""")


if __name__ == "__main__":
    main()
