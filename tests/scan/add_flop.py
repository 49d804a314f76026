# Netlist copy with one extra scan flop off every chain

import sys

source, target, kind = sys.argv[1], sys.argv[2], sys.argv[3]

# Tie every pin of the new flop, or put its clock on clk
clock = "test_spare_low" if kind == "tied" else "clk"
cells = (
    "  sky130_fd_sc_hd__conb_1 test_spare_tie (.LO(test_spare_low));\n"
    f"  sky130_fd_sc_hd__sdfxtp_1 test_spare_flop (.D(test_spare_low), .SCD(test_spare_low), .SCE(test_spare_low), .CLK({clock}));\n"
)
with open(source) as handle:
    text = handle.read()
end = text.rindex("endmodule")
with open(target, "w") as handle:
    handle.write(text[:end] + "  wire test_spare_low;\n" + cells + text[end:])
print(f"add flop: one scan flop off the chains, clock on {clock}")
