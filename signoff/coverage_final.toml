# Brume-CFG coverage exclusions, final revision
# The same points as the base's, with the verdict line as the fault detection patch writes it.

[[coverage.exclude]]
module = "brume_tag"
text = ["end else if (!tag_present_q) begin"]
reason = "The tag flag is set only as this counter restarts at 1 and is cleared by the verdict within 22 cycles, as the verdict_in_time assertion checks, so no input holds the flag with the counter at 31."

[[coverage.exclude]]
module = "brume_slots"
text = ["state_next[s] = (passed_next[s] & ~passed_inverse_next[s]) ? VERIFIED : COMPLETE;"]
reason = "No input brings a verdict before the slot's last block is written, because engine 0 delivers the last keystream block within 16 cycles of its previous block being used, while the digest needs the last two ciphertext blocks and the length block hashed after that use, at least 26 cycles, and 16 after the last ciphertext block."

[[coverage.exclude]]
module = "brume_staging"
text = ["end else if (slot_grant) begin"]
reason = "No input grants a slot while the previous segment still waits for keystream, because engine 0 delivers the last keystream block within 16 cycles of its previous block being used, while the next header takes a slot only after the last two ciphertext blocks and the length block have entered GHASH, at least 20 cycles after that use and 8 after the last ciphertext block."

[[coverage.exclude]]
module = "brume_staging"
text = ["if (abort_valid & queued_valid_next & (queued_slot_next == abort_slot)) begin"]
reason = "A segment is queued only when its slot is granted before the previous segment has finished, which no input brings about, so no queued segment can be aborted."
