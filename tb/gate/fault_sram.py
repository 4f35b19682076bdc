#!/usr/bin/env python3
import argparse
import sys

WRITE = "memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);"
READ_THROUGH = "dr_r<= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);"
DECLARATION = "reg [P_DATA_WIDTH-1:0]    dr_r;"

# The cell is found by its path, so that the other instances of the same macro stay sound.
FAULT = """
// STUCK BIT
// Run-time copy of the kit's model: bit {bit} of word {address} is stuck at {value} in the
// instance whose path ends in {instance}.
reg fault_here = 1'b0;

initial begin
    string path;
    string clean;
    string tail;
    path = $sformatf("%m");
    clean = "";
    for (int i = 0; i < path.len(); i++)
        if (path[i] != "\\\\" && path[i] != " ") clean = {{clean, string'(path[i])}};
    tail = ".{instance}.i_SRAM_1P_behavioral_bm_bist";
    if (clean.len() >= tail.len() && clean.substr(clean.len() - tail.len(), clean.len() - 1) == tail) begin
        fault_here = 1'b1;
        $display("FAULT bit {bit} of word {address} stuck at {value} in %s", clean);
    end
end

function [P_DATA_WIDTH-1:0] stuck;
    input [P_ADDR_WIDTH-1:0] address;
    input [P_DATA_WIDTH-1:0] data;
    begin
        stuck = data;
        if (fault_here && address == {address}) stuck[{bit}] = 1'b{value};
    end
endfunction
"""


def main():
    parser = argparse.ArgumentParser(description="Copy of the kit's single-port SRAM core with one stuck bit")
    parser.add_argument("--model", required=True, help="the kit's RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    parser.add_argument("--instance", required=True, help="macro instance, such as u_part1.g_sram[2].u_sram.u_macro")
    parser.add_argument("--address", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.model) as source:
        text = source.read()
    for needle in (WRITE, READ_THROUGH, DECLARATION):
        if text.count(needle) != 1:
            sys.exit(f"{args.model}: '{needle}' found {text.count(needle)} times, not once")

    fault = FAULT.format(instance=args.instance, address=args.address, bit=args.bit, value=args.value)
    text = text.replace(DECLARATION, DECLARATION + "\n" + fault)
    text = text.replace(WRITE, "memory[ADDR_MUX] <= stuck(ADDR_MUX, (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX));")
    text = text.replace(READ_THROUGH, "dr_r<= stuck(ADDR_MUX, (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX));")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
