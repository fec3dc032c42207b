#!/usr/bin/env python3
"""Write a copy of one RTL version with one mutant applied, for the survivor proofs."""

import argparse
import os
import sys

# each mutant: the file, the line that the mutants check names, the text expected there, and
# the edit as (line, old text, new text)
MUTANTS = {
    "payload_gate": {
        "file": "cibch_input_stage.sv",
        "site": (59, ".enable    (stage_valid[0] | core_reset),"),
        "edit": (59, "stage_valid[0] | core_reset", "stage_valid[0] | ~core_reset"),
    },
    # The register feeds only the macro pin, so its value is forced where the pin reads it.
    # That holds it at 1 in every cycle, the first one after power-up included.
    "line_read_enable_1": {
        "file": "cibch_address_sequencer.sv",
        "site": (102, "line_read_enable <= ready_next;"),
        "edit": (107, "assign read_enable[FIRST_MACRO] = line_read_enable;",
                 "assign read_enable[FIRST_MACRO] = line == 5 ? 1'b1 : line_read_enable;"),
    },
    # killed by the testbench, for the check that a difference is found
    "row_period_start_1": {
        "file": "cibch_output_stage.sv",
        "site": (85, "if (core_reset) begin"),
        "edit": (90, "row_period_start <= stage_valid[PARITY_STAGES] & period_start;",
                 "row_period_start <= 1'b1;"),
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, help="file list of the RTL version")
    parser.add_argument("--mutant", required=True, choices=["none"] + sorted(MUTANTS))
    parser.add_argument("--out", required=True, help="folder of the copy")
    args = parser.parse_args()

    with open(args.files) as listing:
        sources = [line.strip() for line in listing if line.strip()]
    os.makedirs(args.out, exist_ok=True)

    mutant = MUTANTS.get(args.mutant)
    edited = False
    copies = []
    for source in sources:
        with open(source) as handle:
            lines = handle.read().split("\n")
        name = os.path.basename(source)

        if mutant and name == mutant["file"]:
            site_line, site_text = mutant["site"]
            if site_text not in lines[site_line - 1]:
                sys.exit(f"mutants: {source}:{site_line} does not hold '{site_text}'")
            edit_line, old, new = mutant["edit"]
            if lines[edit_line - 1].count(old) != 1:
                sys.exit(f"mutants: {source}:{edit_line} does not hold '{old}' once")
            lines[edit_line - 1] = lines[edit_line - 1].replace(old, new)
            edited = True

        copy = os.path.join(args.out, name)
        with open(copy, "w") as handle:
            handle.write("\n".join(lines))
        copies.append(copy)

    if mutant and not edited:
        sys.exit(f"mutants: {mutant['file']} is not in {args.files}")

    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write("\n".join(os.path.abspath(copy) for copy in copies) + "\n")


if __name__ == "__main__":
    main()
