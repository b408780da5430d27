# ============================================================================
# scan_test_netlist.py : small scan netlist for testing scan_shift.py
# ============================================================================

# Run as: python3 scripts/scan_test_netlist.py [good|open|enable] > FILE.v
# Sixteen chains of 3 to 18 SDFHx1 cells of all three thresholds, half of
# them behind an ICGx2 whose enable is low, so that only its test enable
# opens it. Every fourth stage passes a buffer, or an inverter on every
# third chain. The D input is the inverse of SI in shift, so a flop that
# misses SE shifts the wrong value. 'open' cuts SI of chain 5 at stage 4,
# and 'enable' ties SE of chain 9 stage 6 low.

import sys

THRESHOLDS = ["R", "L", "SL"]


def main():
    mode = sys.argv[1] if len(sys.argv) > 1 else "good"
    if mode not in ("good", "open", "enable"):
        raise SystemExit(f"unknown mode {mode}")
    wires = ["module rru (clk, scan_en, scan_in, scan_out);", " input clk;", " input scan_en;",
             " input [15:0] scan_in;", " output [15:0] scan_out;", " wire gclk;", " wire low;"]
    cells = [" TIELOx1_ASAP7_75t_R tie (.L(low));",
             " ICGx2_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gclk));"]

    for chain in range(16):
        previous = f"scan_in[{chain}]"
        for stage in range(3 + chain):
            name = f"c{chain}_s{stage}"
            if stage % 4 == 2:
                kind = "INVx1" if chain % 3 == 0 else "BUFx2"
                wires.append(f" wire {name}_b;")
                cells.append(f" {kind}_ASAP7_75t_{THRESHOLDS[stage % 3]} {name}_buf "
                             f"(.A({previous}), .Y({name}_b));")
                previous = f"{name}_b"
            wires += [f" wire {name}_d;", f" wire {name}_qn;"]
            cells.append(f" NAND2xp5_ASAP7_75t_R {name}_nand (.A({previous}), .B(scan_en), .Y({name}_d));")
            clock = "gclk" if (chain + stage) % 2 else "clk"
            shift_in = "low" if mode == "open" and (chain, stage) == (5, 4) else previous
            enable = "low" if mode == "enable" and (chain, stage) == (9, 6) else "scan_en"
            cells.append(f" SDFHx1_ASAP7_75t_{THRESHOLDS[(chain + stage) % 3]} {name} (.CLK({clock}), "
                         f".D({name}_d), .SE({enable}), .SI({shift_in}), .QN({name}_qn));")
            previous = f"{name}_qn"
        cells.append(f" BUFx2_ASAP7_75t_R out{chain} (.A({previous}), .Y(scan_out[{chain}]));")

    print("\n".join(wires + cells + ["endmodule"]))


if __name__ == "__main__":
    main()
