#!/usr/bin/env python3
import argparse
import json
import pathlib

# Each edit must match exactly once, so that a change of the RTL stops the generator instead of
# leaving a copy with nothing removed.
MUTANTS = {
    # CTRL.ENABLE keeps its unknown start value, which reaches desc_ready.
    "ctrl_enable": ("rtl/slice/pou_slice_regs.sv",
                    "    if (reset) begin\n      enable <= 1'b1;\n    end else if (",
                    "    if ("),
    # The barrier rows' clock gate loses its reset term, the hazard of a register behind a closed gate.
    # In RTL an unknown gated clock still gives the rows their reset values, so only a netlist shows it.
    "row_gate": ("rtl/slice/pou_barrier_table.sv",
                 ".enable      (row_enable | reset),",
                 ".enable      (row_enable),"),
    # reg_ack is left out of the register side's reset.
    "reg_ack": ("rtl/top/pou_reg_port.sv",
                "      reg_req_q      <= 1'b0;\n      reg_ack        <= 1'b0;\n",
                "      reg_req_q      <= 1'b0;\n"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=pathlib.Path, help="designs/<level>.json")
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--output", required=True, type=pathlib.Path, help="folder of the copy")
    arguments = parser.parse_args()

    path, original, changed = MUTANTS[arguments.mutant]
    files = json.loads(arguments.design.read_text())["files"]
    if path not in files:
        raise SystemExit(f"reset mutant: {path} is not a file of {arguments.design}")
    for name in files:
        text = pathlib.Path(name).read_text()
        if name == path:
            count = text.count(original)
            if count != 1:
                raise SystemExit(f"reset mutant {arguments.mutant}: the edit matches {count} times in {path}")
            text = text.replace(original, changed)
        target = arguments.output / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
    print(f"reset mutant {arguments.mutant}: {path} edited, {len(files)} files in {arguments.output}")


if __name__ == "__main__":
    main()
