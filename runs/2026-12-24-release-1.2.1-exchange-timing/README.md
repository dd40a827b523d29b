# flag_exchange out of context with the due primitives entry (2026-12-24)

The first form of the due entry of the primitives lane (commit 26c6d23)
worked out its next value in one chain: the distance from the due entry to
the pointer, a compare of that distance with 16, the step to the next
entry and a second step when an accept reused that entry. The exchange unit
script placed flag_exchange alone at 160 MHz, and every seed missed. The
critical path ran from the pointer through four carry chains into the due
entry's register (7.52 ns on seed 4).

```
seed 1: clk_core 131.1 MHz against 160, missed (comb 7427, ff 5401, ramw 205, dp16kd 6)
seed 2: clk_core 130.4 MHz against 160, missed (comb 7427, ff 5401, ramw 205, dp16kd 6)
seed 3: clk_core 132.1 MHz against 160, missed (comb 7427, ff 5401, ramw 205, dp16kd 6)
seed 4: clk_core 133.0 MHz against 160, missed (comb 7427, ff 5401, ramw 205, dp16kd 6)
```

The next due entry is now one of three registered values (the due entry,
the one after it, or the pointer), picked by terms that come straight from
registers. A hit on any other entry moves the due entry there, which drops
the distance compare, and an accept that reuses the due entry's place is
found by an equality with the ring's tail. The specification and the
timing model's message walk state the same rule. The four seeds then met,
and the critical path is the tower-flag lane's end-of-message decision, as
before the change.

| Seed | 26c6d23 | this change | release 1.2 (84eb249) |
|---|---|---|---|
| 1 | 131.1 MHz | 164.3 MHz | 170.9 MHz |
| 2 | 130.4 MHz | 176.4 MHz | 169.3 MHz |
| 3 | 132.1 MHz | 163.2 MHz | 176.5 MHz |
| 4 | 133.0 MHz | 166.9 MHz | 171.4 MHz |

The top-level cases (57 of 57), the model tests and the rest of the
exchange unit script passed on the changed logic. The full-size place and
route that had started on 26c6d23 was stopped once the unit missed, so no
full-size figure was taken of that form.
