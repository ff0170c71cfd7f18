#!/usr/bin/env python3
# ============================================================================
# sim_cells.py       Kit cell models for gate-level simulation
# ============================================================================

import argparse
import pathlib
import re

KIT_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PHYSICAL_CELLS = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def kit_models(folder):
    for group in KIT_FILES:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise SystemExit(f"sim_cells: expected one {group} model in {folder}, found {len(found)}")
        yield found[0]


# Flop outputs get a small delay. Clock gates and, later, clock trees put
# cells of zero delay in front of the flops, and the delay keeps each capture
# from depending on the order in which the simulator settles one edge.
def delay_flop_outputs(text, delay_ns):
    def one(match):
        body = match.group(0)
        if "altos_dff" not in body:
            return body
        return OUTPUT_BUFFER.sub(rf"\1buf #({delay_ns}) (\2, \3);", body)
    return MODULE.sub(one, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--flavours", default="R,L")
    parser.add_argument("--flop-delay-ps", type=float, default=20.0)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    folder = args.platform / "verilog" / "stdcell"
    delay_ns = args.flop_delay_ps / 1000.0
    sources = [delay_flop_outputs(path.read_text(), delay_ns) for path in kit_models(folder)]
    flavours = args.flavours.split(",")

    # The kit has RVT models only. The other flavours have the same function,
    # so they are the RVT text under another suffix.
    parts = []
    modules = 0
    for flavour in flavours:
        for text in sources:
            parts.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            modules += len(MODULE.findall(text))
        parts.append("\n".join(f"module {cell}_ASAP7_75t_{flavour};\nendmodule" for cell in PHYSICAL_CELLS))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(parts) + "\n")
    print(f"sim_cells: {modules} cell models in flavours {', '.join(flavours)}, flop delay {args.flop_delay_ps:g} ps -> {args.out}")


if __name__ == "__main__":
    main()
