#!/usr/bin/env python3
"""Write the GHASH unit's proof copies: as written, and with one register's reset taken out."""
import re
import sys

source_path, gold_path, gate_path, register = sys.argv[1:5]
text = open(source_path).read()


def fail(message):
    print(f"last_reset: FAIL {message} in {source_path}")
    sys.exit(1)


def replace_once(text, old, new):
    if text.count(old) != 1:
        fail(f"expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


# Cut the datapath off the outputs
# Every datapath register is loaded from the block's inputs under busy_q, step_q, chain_q, subkey_loaded_q and the
# carry masks, so the copies expose those and drop the outputs that only the datapath drives. Equal control then
# means equal datapath, and the proof stays within the control registers.
selects = ["busy_q", "step_q", "chain_q", "subkey_loaded_q", "busy_q & ~last_q", "~busy_q & chain_q"]
text = replace_once(text, "  assign digest = reverse_bits(product_q);",
                    "  assign digest = 128'h0;\n  assign proof_select = {" + ", ".join(selects) + "};")
if "  assign check = ghash_check_q;" in text:
    text = replace_once(text, "  assign check = ghash_check_q;", "  assign check = live;")
width = 1 + 3 + 1 + 1 + 1 + 1
header_end = text.index("\n);\n")
text = text[:header_end] + f",\n  output logic [{width - 1}:0] proof_select" + text[header_end:]
gold = text

# Take the reset out of one register of the step sequencer
# The register keeps its next-state logic and is clocked during reset, as a flip-flop without a reset pin is.
if register == "last_q":
    gate = replace_once(text, "      last_q <= 1'b0;\n      chain_q <= 1'b0;\n    end else if (secret_clear || segment_abort) begin",
                        "      chain_q <= 1'b0;\n    end else if (secret_clear || segment_abort) begin")
    gate = replace_once(gate, "      last_q <= 1'b0;\n      chain_q <= 1'b0;\n    end else if (accept) begin",
                        "      chain_q <= 1'b0;\n    end else if (accept) begin")
    gate = replace_once(gate, "      last_q <= hash_last;\n", "")
    gate = replace_once(gate, "\nendmodule",
                        "\n  always_ff @(posedge clk) begin\n    if (secret_clear || segment_abort) begin\n"
                        "      last_q <= 1'b0;\n    end else if (accept) begin\n      last_q <= hash_last;\n"
                        "    end\n  end\n\nendmodule")
elif register == "busy_q":
    gate = replace_once(text, "    if (!rst_n) begin\n      busy_q <= 1'b0;\n", "    if (!rst_n) begin\n")
else:
    fail(f"no mutation for register {register}")

open(gold_path, "w").write(gold)
open(gate_path, "w").write(re.sub(r"\bmodule brume_ghash\b", "module brume_ghash_gate", gate, count=1))
print(f"last_reset: wrote proof copies with {register} unreset")
