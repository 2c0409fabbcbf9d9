#!/usr/bin/env python3
# Mutant sources for the proofs

import pathlib
import sys

# name: (source file, module, [(original text, replacement)])
MUTANTS = {
    # survivor 90 of the sign-off draw: only s0_late loses its enable
    "rd_align_s0_late_enable": ("rtl/ibecc_rd_align.sv", "ibecc_rd_align", [
        ("      s0_late <= queue_empty;\n", ""),
        ("  // A record fetched in the cycle of its first pop",
         "  always_ff @(posedge clk) begin\n"
         "    if (1'b1) begin\n"
         "      s0_late <= queue_empty;\n"
         "    end\n"
         "  end\n"
         "\n"
         "  // A record fetched in the cycle of its first pop"),
    ]),
    # changes cw_check in the cycle after cw_valid, so its proof must fail
    "rd_align_s0_late_inverted": ("rtl/ibecc_rd_align.sv", "ibecc_rd_align", [
        ("    if (!s0_late) begin\n", "    if (s0_late) begin\n"),
    ]),
    # survivor 109 of the sign-off draw
    "lookup_tagread_idle": ("rtl/ibecc_lookup.sv", "ibecc_lookup", [
        ("assign lookup_idle = ~select_valid_q & ~tagread_valid_q &",
         "assign lookup_idle = ~select_valid_q & 1'b1 &"),
    ]),
    # lets a lookup behind a retry go on, so its proof must fail
    "lookup_retry_squash": ("rtl/ibecc_lookup.sv", "ibecc_lookup", [
        ("compare_valid_q <= tagread_valid_q & ~(decide_valid_q & decide_retry);",
         "compare_valid_q <= tagread_valid_q & ~(decide_valid_q & 1'b0);"),
    ]),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit("usage: mutate.py {" + ",".join(MUTANTS) + "} OUTPUT_DIR")
    source, module, edits = MUTANTS[sys.argv[1]]
    root = pathlib.Path(__file__).resolve().parent.parent
    text = (root / source).read_text()

    # apply each edit exactly once, so a changed RTL line stops the proof
    for original, replacement in edits:
        count = text.count(original)
        if count != 1:
            sys.exit(f"mutate.py: {sys.argv[1]}: {original!r} found {count} times in {source}")
        text = text.replace(original, replacement)

    # rename the module so that it can sit beside the original
    header = f"module {module}\n"
    if text.count(header) != 1:
        sys.exit(f"mutate.py: module {module} not found in {source}")
    text = text.replace(header, f"module {module}_mutant\n")

    output = pathlib.Path(sys.argv[2])
    output.mkdir(parents=True, exist_ok=True)
    (output / f"{module}_mutant.sv").write_text(text)
    print(f"mutate.py: {sys.argv[1]} written to {output / (module + '_mutant.sv')}")


if __name__ == "__main__":
    main()
