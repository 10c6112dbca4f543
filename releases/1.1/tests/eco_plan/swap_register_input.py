# Patched netlist with one register input swapped

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="zapala_srp")
    parser.add_argument("--register", default="u_core.u_host.ack_rdata[0]_reg")
    parser.add_argument("--source", default="u_core.u_host.ack_rdata[1]_reg")
    args = parser.parse_args()

    # Give the register the next state of its neighbour
    # Both inputs read test_mode, so the register stays a changed one, but
    # with test_mode low it no longer keeps its release 1.0 function.
    design = json.load(open(args.netlist))
    cells = design["modules"][args.top]["cells"]
    for name in (args.register, args.source):
        if name not in cells:
            raise SystemExit(f"swap_register_input: {name} is not in {args.netlist}")
    cells[args.register]["connections"]["D"] = list(cells[args.source]["connections"]["D"])
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"swap_register_input: {args.register}/D now reads the next state of {args.source}")


if __name__ == "__main__":
    main()
