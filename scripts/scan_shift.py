#!/usr/bin/env python3
# ---------------------------------------------------------------------
# scan_shift.py
# Scan chains traced in the netlist and flushed
# ---------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

PATTERN_BITS = 64
SHIFT_PERIOD_NS = 10


class ChainError(Exception):
    pass


# =====================================================================
# Netlist
# =====================================================================

class Module:
    def __init__(self, name, ports, instances):
        self.name = name
        self.ports = ports          # name -> (direction, width or None)
        self.instances = instances  # name -> (master, {pin: net or [nets, MSB first]})
        self.drivers = {}
        for instance, (master, pins) in instances.items():
            for pin, net in pins.items():
                for bit, name in enumerate(reversed(net) if isinstance(net, list) else [net]):
                    key = f"{pin}[{bit}]" if isinstance(net, list) else pin
                    if master == "mqm_slice" and pin == "scan_out" or pin in OUTPUT_PINS:
                        self.drivers.setdefault(name, []).append((instance, key))

    def flops(self):
        return [name for name, (master, _) in self.instances.items() if SCAN_FLOP.match(master)]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declared:
                width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(2) else None
                ports[net_name(declared.group(4))] = (declared.group(1), width)
                continue
            if re.match(r"^(wire|reg|supply[01])\b", statement):
                continue
            if statement.startswith("assign"):
                raise ChainError(f"{path}: assign statements are not read ({statement[:60]})")
            cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not cell:
                raise ChainError(f"{path}: can't read '{statement[:80]}'")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", cell.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    pins[pin] = [net_name(part) for part in net[1:-1].split(",")]
                elif net:
                    pins[pin] = net_name(net)
            instances[net_name(cell.group(2))] = (cell.group(1), pins)
        modules[name] = Module(name, ports, instances)
    if not modules:
        raise ChainError(f"{path}: no module")
    return modules


# =====================================================================
# Chain tracing
# =====================================================================

def trace(module, out_port, in_port, slice_chains):
    """Walk back from a scan output to its scan input. Returns flops,
    inversions and the slices passed, or raises ChainError."""
    net = out_port
    flops = 0
    inversions = 0
    passed = []
    seen = set()
    while net != in_port:
        if net in seen:
            raise ChainError(f"{out_port}: loop at net {net}")
        seen.add(net)
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            where = "no driver" if not drivers else f"{len(drivers)} drivers"
            raise ChainError(f"{out_port}: net {net} has {where} on the chain")
        instance, pin = drivers[0]
        master, pins = module.instances[instance]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops += 1
            inversions += 1
            net = pins.get("SI")
        elif BUFFER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            net = pins.get("A")
        elif master == "mqm_slice" and pin.startswith("scan_out["):
            index = int(pin[9:-1])
            length, inverted = slice_chains[index]
            flops += length
            inversions += inverted
            passed.append(f"{instance}:{index}")
            net = list(reversed(pins["scan_in"]))[index]
        else:
            raise ChainError(f"{out_port}: net {net} is driven by {instance}/{pin} ({master})")
        if net is None:
            raise ChainError(f"{out_port}: {instance} has no scan input net")
    if flops == 0:
        raise ChainError(f"{out_port}: no flop between {in_port} and {out_port}")
    return flops, inversions % 2, passed


def chains_of(module, ports, slice_chains):
    # A port's bit is a net of the same name in these netlists
    found = {}
    for index in ports:
        length, inverted, passed = trace(module, f"scan_out[{index}]", f"scan_in[{index}]", slice_chains)
        found[index] = (length, inverted, passed)
    return found


# =====================================================================
# Testbench
# =====================================================================

def write_bench(path, module, chains):
    ports = sorted(chains)
    width = module.ports["scan_in"][1]
    lengths = ", ".join(str(chains[p][0]) for p in ports)
    inverts = ", ".join(str(chains[p][1]) for p in ports)
    indexes = ", ".join(str(p) for p in ports)
    total = max(chains[p][0] for p in ports) + PATTERN_BITS

    connections = []
    for name, (direction, bits) in sorted(module.ports.items()):
        if direction == "input":
            value = {"clk": "clk", "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in",
                     "rst_n": "1'b1", "axi_rst_n": "1'b1"}.get(name, "'0")
            connections.append(f"    .{name}({value})")
        elif name == "scan_out":
            connections.append(f"    .{name}(scan_out)")
        else:
            connections.append(f"    .{name}()")

    half = SHIFT_PERIOD_NS // 2
    path.write_text(f"""// ---------------------------------------------------------------------
// {path.name}
// Flush of every scan chain of {module.name}
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {len(ports)};
  localparam int TOTAL  = {total};
  localparam int PORT   [CHAINS] = '{{{indexes}}};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic             clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire  [{width - 1}:0] scan_out;

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  bit [31:0] state [CHAINS];
  bit        sent  [CHAINS][TOTAL];
  int        compared   [CHAINS];
  int        mismatches [CHAINS];
  int        first_bad  [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9E3779B9 ^ (32'(PORT[c]) * 32'h01000193);
      first_bad[c] = -1;
    end
    #{SHIFT_PERIOD_NS * 10};

    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c]) begin
          compared[c]++;
          if (scan_out[PORT[c]] !== (sent[c][cycle - LENGTH[c]] ^ INVERT[c])) begin
            mismatches[c]++;
            if (first_bad[c] < 0) first_bad[c] = cycle;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        sent[c][cycle] = state[c][0];
        scan_in[PORT[c]] = state[c][0];
      end
      #{half} clk = 1'b1;
      #{half} clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d invert %0d compared %0d mismatches %0d first %0d",
               PORT[c], LENGTH[c], INVERT[c], compared[c], mismatches[c], first_bad[c]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
""")


# =====================================================================
# Main
# =====================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["mqm_slice", "mqm_top"])
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--trace-only", action="store_true")
    options = parser.parse_args()
    label = f"scan_shift  {options.level:<9}"
    expected = 36 if options.level == "mqm_top" else 4

    for needed in [options.slice_netlist] + ([options.top_netlist] if options.level == "mqm_top" else []):
        if not needed or not Path(needed).is_file():
            print(f"FAIL  {label}  no netlist {needed}")
            return 1

    try:
        slice_module = read_netlist(options.slice_netlist).get("mqm_slice")
        if slice_module is None:
            raise ChainError(f"{options.slice_netlist} has no module mqm_slice")
        slice_ports = range(4)
        slice_found = chains_of(slice_module, slice_ports, {})
        slice_chains = {p: (length, inverted) for p, (length, inverted, _) in slice_found.items()}
        module, found = slice_module, slice_found
        own_flops = len(slice_module.flops())
        chained = sum(length for length, _, _ in slice_found.values())

        if options.level == "mqm_top":
            module = read_netlist(options.top_netlist).get("mqm_top")
            if module is None:
                raise ChainError(f"{options.top_netlist} has no module mqm_top")
            found = chains_of(module, range(expected), slice_chains)
            slices = [name for name, (master, _) in module.instances.items() if master == "mqm_slice"]
            own_flops = len(module.flops()) + len(slices) * len(slice_module.flops())
            chained = sum(length for length, _, _ in found.values())
            passed = sorted(name for _, _, names in found.values() for name in names)
            if len(passed) != len(set(passed)) or len(passed) != 4 * len(slices):
                raise ChainError(f"the top's chains pass {len(passed)} slice chains, not each of {4 * len(slices)} once")

        if module.ports.get("scan_in", (None, 0))[1] != expected:
            raise ChainError(f"{module.name} has {module.ports.get('scan_in', (None, 0))[1]} scan inputs, not {expected}")
        plain = [name for name, (master, _) in module.instances.items() if PLAIN_FLOP.match(master)]
        if plain:
            raise ChainError(f"{len(plain)} flops without scan, such as {plain[0]}")
        if chained != own_flops:
            raise ChainError(f"chains hold {chained} flops of {own_flops}")
    except ChainError as error:
        print(f"FAIL  {label}  broken chain: {error}")
        return 1

    lengths = sorted(length for length, _, _ in found.values())
    print(f"      {module.name}: {len(found)} chains, {chained} flops, lengths {lengths[0]} to {lengths[-1]}")
    for port in sorted(found):
        length, inverted, passed = found[port]
        via = f" through {', '.join(passed)}" if passed else ""
        print(f"      chain {port:2d}: {length} flops, {'inverting' if inverted else 'not inverting'}{via}")
    if options.trace_only:
        print(f"FAIL  {label}  traced only, not simulated")
        return 1

    # Simulation
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, module, found)
    netlists = [options.slice_netlist] + ([options.top_netlist] if options.level == "mqm_top" else [])
    command = shlex.split(os.environ["SCAN_SIMULATE"]) + [str(work.resolve()), str(bench.resolve())] + [str(Path(n).resolve()) for n in netlists]
    log = work / "simulation.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    results = re.findall(r"^CHAIN (\d+) length (\d+) invert (\d) compared (\d+) mismatches (\d+) first (-?\d+)$", text, re.M)
    if status != 0 or "SHIFT DONE" not in text or len(results) != len(found):
        print(f"FAIL  {label}  simulation gave no result (exit {status}, see {log})")
        return 1

    broken = []
    for port, length, _, compared, mismatches, first in results:
        if int(compared) < PATTERN_BITS or int(mismatches) > 0:
            broken.append(f"chain {port} ({mismatches} of {compared} bits wrong from cycle {first})")
    figure = f"{len(found)} of {expected} chains, {chained} flops, {PATTERN_BITS} bits through each at 100 MHz"
    if broken:
        print(f"FAIL  {label}  {figure}; wrong: {', '.join(broken)}")
        return 1
    print(f"PASS  {label}  {figure}, every bit out after its chain's length with its inversion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
