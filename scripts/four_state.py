#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import (BUFFER, INVERTER, PLAIN_FLOP, ROOT, CheckError, connectivity,  # noqa: E402
                        read_lef_pins, read_netlist, run_simulation, write_cell_models)

BENCH = ROOT / "tb/four_state_tb.sv"
CONTROL_OUTPUTS = ["pix_out_valid", "pix_out_frame_start", "pix_out_line_start", "meta_out_valid",
                   "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid",
                   "axi_rresp", "irq"]


def register_behind(netlist, directions, port):
    """The flop that drives a bit of an output port through buffers and inverters."""
    drivers, _ = connectivity(netlist, directions)
    for bit in netlist.bits(port):
        net = netlist.net(bit)
        for _ in range(8):
            found = drivers.get(net, [])
            if len(found) != 1:
                break
            name, _, _ = found[0]
            master, pins = netlist.instances[name]
            if PLAIN_FLOP.match(master):
                return name
            if not (BUFFER.match(master) or INVERTER.match(master)):
                break
            inputs = [bits[0] for pin, bits in pins.items() if directions[master].get(pin) == "input" and bits]
            net = netlist.net(inputs[0])
    raise CheckError(f"no register found behind {port}")


def make_fault(netlist, text, directions, port):
    """The netlist text with the register behind a port fed from its own output, so its reset never acts."""
    flop = register_behind(netlist, directions, port)
    output = netlist.instances[flop][1]["QN"][0]
    start, end = netlist.spans[flop]
    statement, count = re.subn(r"\.D\s*\((?:[^()]|\([^()]*\))*\)", f".D({output} )", text[start:end], count=1)
    if count != 1:
        raise CheckError(f"cannot rewire D of {flop}")
    return text[:start] + statement + text[end:], f"{flop} behind {port} fed from its own QN"


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", default=str(ROOT / "build/synth/jialing_hdr.v"))
    parser.add_argument("--simulator", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--num-directions", type=int, default=7)
    parser.add_argument("--work", default=str(ROOT / "build/dft/four_state"))
    parser.add_argument("--lef", action="append", default=[], help="LEF file, needed with --fault")
    parser.add_argument("--fault", choices=CONTROL_OUTPUTS,
                        help="check a scratch copy in which the register behind this output never resets")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlist_path = Path(args.netlist).resolve()
        if not BENCH.is_file():
            raise CheckError(f"{BENCH}: no bench")
        netlist = read_netlist(netlist_path)
        missing = [port for port in CONTROL_OUTPUTS if netlist.ports.get(port, ("",))[0] != "output"]
        if missing:
            raise CheckError("no output " + ", ".join(missing))
        if args.fault:
            if not args.lef:
                raise CheckError("--fault needs --lef")
            text, note = make_fault(netlist, netlist_path.read_text(), read_lef_pins(args.lef), args.fault)
            netlist_path = work / f"fault_{args.fault}.v"
            netlist_path.write_text(text)
            print(f"four state: scratch netlist with {note}")
        cells = work / "cells.v"
        own = write_cell_models({master for master, _ in netlist.instances.values()}, cells)
        code, output = run_simulation(args.simulator, [cells, *own, netlist_path, BENCH], "four_state_tb",
                                      work / "sim.log", args.timeout,
                                      plusargs=[f"+num_directions={args.num_directions}"])
    except CheckError as error:
        print(f"four state: FAIL, {error}")
        return 2

    for line in output.splitlines():
        if re.match(r"\s*(four state|unknown|read of ID)|.*\b(error|Error|ERROR)\b", line):
            print(line.strip())
    failed = True
    if code is None:
        print(f"four state: simulation timed out after {args.timeout} s")
    elif not re.search(r"^four state: done", output, re.M):
        print(f"four state: simulation ended without its summary (exit {code}), see {work / 'sim.log'}")
    elif code != 0:
        print(f"four state: simulation exit {code}, see {work / 'sim.log'}")
    else:
        failed = False
    print(f"four state: {'FAIL' if failed else 'PASS'} ({time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
