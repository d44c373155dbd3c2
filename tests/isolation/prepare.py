#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL_PRIMITIVE = re.compile(r"^\s*(ihp_dff\w*|ihp_latch\w*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
STATE_OUTPUTS = ("Q", "Q_N")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
SRAM_CORE = {
    "RM_IHPSG13_1P": ("i_SRAM_1P_behavioral_bm_bist", ("dr_r",), "memory", ("A_DOUT",)),
    "RM_IHPSG13_2P": ("i_SRAM_2P_behavioral_bm_bist", ("dr_a_r", "dr_b_r"), "mem_arr", ("A_DOUT", "B_DOUT")),
}
CHUNK_BITS = 64
CELL_OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT")


def sequential_cells(cell_text):
    """Cells whose function holds state, with the outputs that show it and whether a reset net can clear them."""
    cells = {}
    resettable = set()
    for match in MODULE.finditer(cell_text):
        name, ports, body = match.groups()
        if not SEQUENTIAL_PRIMITIVE.search(body):
            continue
        outputs = [port for port in STATE_OUTPUTS if re.search(rf"\boutput\b[^;]*\b{port}\b", body)]
        if outputs:
            cells[name] = outputs
            if re.search(r"\bwire\b[^;]*\bint_fwire_r\b", body):
                resettable.add(name)
    return cells, resettable


def delayed_cell_models(cell_text, cells, delay_ns):
    """Adds the delay to the buffers that drive Q and Q_N of the state cells.

    Clock gates have no Q pin, so the gated clock keeps zero delay and stays
    aligned with the clock at its input.
    """
    def rewrite(match):
        name = match.group(1)
        text = match.group(0)
        if name not in cells:
            return text
        for port in cells[name]:
            text, count = re.subn(rf"^(\s*)buf\s*\(\s*{port}\s*,", rf"\1buf #({delay_ns}) ({port},", text,
                                  flags=re.M)
            if count != 1:
                sys.exit(f"prepare: cannot find the output buffer of {name}.{port}")
        return text

    return MODULE.sub(rewrite, cell_text)


def find_clamp(options, instances, loads, boundary_q, state_cells):
    """The always-on gate that takes the boundary flop and the clamp enable, whatever cell repair left there."""
    if not boundary_q:
        sys.exit(f"prepare: region flop {options.boundary_flop} is not in the netlist")
    gates = [(name, pin) for name, pin in loads.get(boundary_q, [])
             if not name.startswith(options.region) and instances[name][0] not in state_cells]
    if len(gates) != 1:
        sys.exit(f"prepare: {options.boundary_flop} reaches {len(gates)} always-on gates, expected its clamp alone")
    name, data_pin = gates[0]
    cell, pins = instances[name]
    kind = re.match(r"sg13g2_(n?and2)_\d+$", cell)
    if not kind or data_pin not in ("A", "B"):
        sys.exit(f"prepare: the clamp of {options.boundary_flop} is {name} ({cell}), neither an AND2 nor a NAND2 cell")
    enable_pin = "B" if data_pin == "A" else "A"
    output_pin = "Y" if kind.group(1) == "nand2" else "X"
    return name, cell, data_pin, enable_pin, output_pin, kind.group(1) == "nand2"


def find_scan_clamps(options, instances, loads):
    """Scan clamps in chain order, each checked to reach the scan_out port of its region chain."""
    clamps = sorted((name for name in instances if name.startswith(options.scan_clamps)),
                    key=lambda name: int(re.search(r"\[(\d+)\]", name[len(options.scan_clamps):]).group(1)))
    for number, name in enumerate(clamps):
        net = instances[name][1].get("X")
        for _ in range(16):
            port = re.fullmatch(r"scan_out\[(\d+)\]", net or "")
            if port:
                break
            buffers = [load for load, pin in loads.get(net, []) if instances[load][0].startswith("sg13g2_buf_")]
            if len(buffers) != 1:
                break
            net = instances[buffers[0]][1].get("X")
        if not port or int(port.group(1)) != options.first_region_chain + number:
            sys.exit(f"prepare: {name} does not drive scan_out[{options.first_region_chain + number}] through buffers")
    return clamps


def escaped(name):
    return name if re.fullmatch(r"\w+", name) else f"\\{name} "


def fill_sram(add, name, core, read_registers, memory, value):
    for register in read_registers:
        add(f"  dut.{escaped(name)}.{core}.{register} = {value};")
    add(f"  for (int word = 0; word < $size(dut.{escaped(name)}.{core}.{memory}); word++)")
    add(f"    dut.{escaped(name)}.{core}.{memory}[word] = {value};")


def read_instances(netlist_text):
    top = re.search(r"^module\s+(\w+)", netlist_text, re.M)
    if not top:
        sys.exit("prepare: no module in the netlist")
    for match in INSTANCE.finditer(netlist_text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        pins = dict(PIN.findall(body))
        yield cell, name.strip().lstrip("\\"), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="the kit's standard-cell models")
    parser.add_argument("--region", default="u_it/")
    parser.add_argument("--q-delay", default="0.1", help="ns added to every flop and latch output")
    parser.add_argument("--boundary-flop", default="u_it/u_det/sm_valid",
                        help="region flop whose clamp is watched at the boundary and bypassed by the clamp fault")
    parser.add_argument("--scan-clamps", default="u_iso/u_clamp_scan/")
    parser.add_argument("--first-region-chain", type=int, default=12)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    cell_text = Path(options.cells).read_text()
    cells, resettable = sequential_cells(cell_text)
    (out / "cells.v").write_text(delayed_cell_models(cell_text, cells, options.q_delay))

    region_flops = []
    region_srams = []
    always_on = []
    always_on_srams = []
    always_on_cells = []
    unknown_start = []
    unknown_cells = set()
    instances = {}
    loads = {}
    boundary_q = None
    for cell, name, pins in read_instances(Path(options.netlist).read_text()):
        in_region = name.startswith(options.region)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in CELL_OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
        if cell in cells and (name == options.boundary_flop or name.startswith(options.boundary_flop + "$")):
            boundary_q = pins.get("Q")
        if cell in cells:
            outputs = [port for port in cells[cell] if port in pins and pins[port]]
            if not outputs:
                continue
            if in_region:
                region_flops.append((name, outputs))
            else:
                always_on.extend((name, port) for port in outputs)
                if cell in resettable:
                    always_on_cells.append(name)
                else:
                    unknown_start.append(name)
        elif cell.startswith("RM_IHPSG13"):
            kind = cell[:len("RM_IHPSG13_1P")]
            if kind not in SRAM_CORE:
                sys.exit(f"prepare: no state hook for {cell} {name}")
            (region_srams if in_region else always_on_srams).append((name, SRAM_CORE[kind]))
        elif not cell.startswith("sg13g2_"):
            unknown_cells.add(cell)

    if unknown_cells:
        sys.exit(f"prepare: cells without a model: {' '.join(sorted(unknown_cells))}")
    if not region_flops or not region_srams or not always_on:
        sys.exit(f"prepare: {len(region_flops)} region flops, {len(region_srams)} region SRAMs, "
                 f"{len(always_on)} always-on flop outputs; the region prefix matches nothing useful")
    clamp, clamp_cell, data_pin, enable_pin, output_pin, invert = find_clamp(options, instances, loads, boundary_q, cells)
    if not (clamp.startswith("u_iso/") and clamp_cell.startswith("sg13g2_and2_")):
        print(f"prepare: the clamp of {options.boundary_flop} is {clamp} ({clamp_cell}), not an AND cell of u_iso")
    scan_clamps = find_scan_clamps(options, instances, loads)

    lines = []
    add = lines.append

    # rail off
    add("task automatic region_rail_off();")
    for name, outputs in region_flops:
        for port in outputs:
            add(f"  force dut.{escaped(name)}.{port} = 1'bx;")
    for name, (core, read_registers, memory, outputs) in region_srams:
        for port in outputs:
            add(f"  force dut.{escaped(name)}.{port} = 'x;")
        fill_sram(add, name, core, read_registers, memory, "'x")
    add("endtask")
    add("")

    # rail back: the notifier edge puts every flop's own state to unknown before the forces go
    add("task automatic region_rail_on();")
    for name, outputs in region_flops:
        add(f"  dut.{escaped(name)}.notifier = (dut.{escaped(name)}.notifier === 1'b0);")
    for name, outputs in region_flops:
        for port in outputs:
            add(f"  release dut.{escaped(name)}.{port};")
    for name, (core, read_registers, memory, outputs) in region_srams:
        for port in outputs:
            add(f"  release dut.{escaped(name)}.{port};")
    add("endtask")
    add("")

    # The kit's flops come out of time 0 unknown whatever their inputs, so the always-on ones are
    # cleared through their own reset net for a moment before the first clock edge.
    add("task automatic always_on_start();")
    for name in always_on_cells:
        add(f"  force dut.{escaped(name)}.int_fwire_r = 1'b1;")
    add("  #0.5;")
    for name in always_on_cells:
        add(f"  release dut.{escaped(name)}.int_fwire_r;")
    for name, (core, read_registers, memory, outputs) in always_on_srams:
        fill_sram(add, name, core, read_registers, memory, "'0")
    add("endtask")
    add("")

    add("function automatic int region_unknown();")
    add("  int count = 0;")
    for name, outputs in region_flops:
        add(f"  count += (dut.{escaped(name)}.{outputs[0]} === 1'bx);")
    add("  return count;")
    add("endfunction")
    add("")

    add(f"wire clamp_input = dut.{escaped(clamp)}.{data_pin};")
    add(f"wire clamp_enable = dut.{escaped(clamp)}.{enable_pin};")
    add("")
    # icarus evaluates the right side of a force once unless it is a plain net, so the bypass value is a wire
    add(f"wire clamp_bypass = {'~' if invert else ''}dut.{escaped(clamp)}.{data_pin};")
    add("")
    add("task automatic break_clamp();")
    add(f"  force dut.{escaped(clamp)}.{output_pin} = clamp_bypass;")
    add(f"  $display(\"clamp {clamp} bypassed\");")
    add("endtask")
    add("")

    add(f"localparam int SCAN_CLAMPS = {len(scan_clamps)};")
    add("task automatic break_scan_clamp();")
    if scan_clamps:
        add(f"  force dut.{escaped(scan_clamps[0])}.X = dut.{escaped(scan_clamps[0])}.A;")
        add(f"  $display(\"clamp {scan_clamps[0]} bypassed\");")
    add("endtask")
    add("")

    # always-on flop outputs in chunks, each reduced to one parity bit so that a change costs little
    chunks = [always_on[i:i + CHUNK_BITS] for i in range(0, len(always_on), CHUNK_BITS)]
    add(f"localparam int ALWAYS_ON_BITS = {len(always_on)};")
    add(f"localparam int ALWAYS_ON_CHUNKS = {len(chunks)};")
    add(f"localparam int CHUNK_BITS = {CHUNK_BITS};")
    add(f"localparam int REGION_FLOPS = {len(region_flops)};")
    add(f"localparam int REGION_SRAMS = {len(region_srams)};")
    add("wire [ALWAYS_ON_CHUNKS-1:0] always_on_parity;")
    for number, chunk in enumerate(chunks):
        bits = ", ".join(f"dut.{escaped(name)}.{port}" for name, port in chunk)
        add(f"assign always_on_parity[{number}] = ^{{{bits}}};")
    add("")
    add("function automatic logic always_on_value(input int index);")
    add("  case (index)")
    for index, (name, port) in enumerate(always_on):
        add(f"    {index}: return dut.{escaped(name)}.{port};")
    add("    default: return 1'b0;")
    add("  endcase")
    add("endfunction")
    add("")
    add("function automatic string always_on_name(input int index);")
    add("  case (index)")
    for index, (name, port) in enumerate(always_on):
        add(f"    {index}: return \"{name}.{port}\";")
    add("    default: return \"?\";")
    add("  endcase")
    add("endfunction")

    (out / "hooks.sv").write_text("\n".join(lines) + "\n")
    if unknown_start:
        print(f"prepare: {len(unknown_start)} always-on state cells start unknown, first {unknown_start[0]}")
    print(f"prepare: {len(region_flops)} region flops, {len(region_srams)} region SRAMs, "
          f"{len(always_on)} always-on flop outputs, {len(cells)} state cell types")


if __name__ == "__main__":
    main()
