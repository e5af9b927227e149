# Proof of the surviving partition mutant

Mutant 18 of the partition's mutant draw holds `insert_here[2]` at 1 in the term `head_takes_insert[b] = insert_here[b] && (empty[b] || (single[b] && pop[b]))` of the bank queues. It survives every bench run. The proof here shows that no output of `kwb_part_bank_queues` can show it, so no port of the partition can either.

## Miter

`kwb_bank_queues_miter` holds the committed bank queues and a mutated copy, and drives both with the same free inputs. The runner makes the copy at proof time from `rtl/kwb_part_bank_queues.sv` with the edit in `insert_stuck.sed`, which must change exactly one line. The copy renames the module and replaces `insert_here[b]` by `(b == 2 || insert_here[b])` in that term, so only bank 2 is mutated.

Both copies power up in the same state, whatever it is, and take reset in the first cycle. From the second cycle on the harness asserts that all 14 outputs are equal in every cycle. These outputs are the only paths from the bank queues to the rest of the partition, which is the same in both cases, so equal outputs give equal partition ports.

The clock gates of the byte enable registers use the cell model in `sim/kwb_cells.v`. `formalff -declockgate` turns each gated register into a register with an enable on the main clock, which keeps its behaviour.

## Assumptions

| Assumption | Reason | Check |
|---|---|---|
| Reset in the first cycle, with one power-up state for both copies | This is what it means for a mutant to be invisible. Registers without reset keep the power-up value after reset. | None needed |
| An insert goes only to a bank that holds fewer than 64 lines | The partition has 64 slots. A bank queue that wraps its 7-bit length does show the mutant. | Proved in `kwb_part_lines` |
| `in_valid` only in the cycle after `in_ready` | The steering queue loads a line for the partition only when `in_ready` is high (`line_load` in `kwb_steering`), and presents it one cycle later (`in_valid_q` in `kwb_steering_queue`). The top connects both directly. | Read in the RTL |

`kwb_part_lines` wires the committed ingress and bank queues as `kwb_part` does and leaves the address table, read table and drain outputs free. It proves that `p0_valid` never comes while the bank of its line holds 64 lines. A plain sum of the 16 queue lengths did not close within 9 minutes, so the wrapper keeps the number of lines below each bank as a chain of 17 counters, where each step adds one queue length.

## Invariants

Induction at depth 1 does not close on the outputs alone (the result is UNKNOWN), so these are asserted on both copies. Every one of them is proved with the outputs, and none is assumed.

| Invariant | Holds for |
|---|---|
| All registers agree, except the head, head mask, head full flag and read hold of bank 2 | both copies |
| Those four agree while bank 2 holds a line | both copies |
| A ready bank is not empty | each bank |
| A bank waiting for a fill is not empty, not ready and its head is not full | each bank |
| A bank ready to fetch has a head that is not full | each bank |

With these, the mutant writes the head registers and the read hold of bank 2 differently only in a cycle after which the bank is empty. The head and the read hold are read for a pick only while the bank is ready, and the head for a return only while it waits for a fill, and a ready bank and a waiting bank are never empty.

## Running it

    bash formal/run_proof.sh

It runs both proofs with `sby` (`smtbmc --nomem z3`, k-induction at depth 1), then the bad cases in `tests/cases/formal/` through `scripts/checks/expect_fail.sh`. A proof that ends anything but PASS is followed by a search for a trace of up to eight cycles, whose inputs are printed cycle by cycle. Without a trace, the proof counts as failed all the same. Output goes to `build/formal/NAME/`.

| Case | Edit | Result |
|---|---|---|
| `bank_queues_insert_stuck` | mutant 18 | PASS, both proofs in 74 s |
| `bank_queues_empty_stuck` | `empty[b]` held at 1 for bank 2 in the same term | trace of 4 cycles, `pick_fetch` and `pick_slot` differ in the last |
| `ingress_uncounted_insert` | `lines_pending` no longer counts `p0_valid` | trace of 4 cycles, the chain of line counts no longer matches `lines_pending` |
| `ingress_room_off_by_one` | `room` lets in a 65th line | UNKNOWN and no trace within eight cycles, so it fails as undecided |

The whole command took 2 minutes 31 seconds on a shared machine with at most two solvers at a time.

## Limits

- The proof is on the RTL, where the mutant draw makes its mutants.
- The data inputs of the ingress are tied to 0 in `kwb_part_lines`, because no count depends on them.
- The handshake between the steering queue and the partition is checked by reading, not by a proof.
