Port outputs and the register port in reset
===========================================

Three faults at the cluster's ports showed up around a reset asserted
between two clock edges, and one in the slice views' extraction.

Faults
------

``fillN_ready``, ``ctx_ready``, ``ctx_done`` and ``wchN_valid`` came from
registers with a synchronous reset, and ``csr_ack`` from one on ``reg_clk``.
A reset that fell between edges E-1 and E left them high until E, so edge E
still took a fill beat and a context command that the reset then dropped
(no ``ctx_done`` ever followed), and handed the receiver a beat on every
channel that was busy.

The register port's ``reg_clk`` side learned of a core reset only through a
level synchronizer with a synchronous reset, so it ran on for two or three
``reg_clk`` edges. In that time it could acknowledge an access that the core
reset had undone, and a core reset shorter than a ``reg_clk`` period could
pass it unseen.

The slice's timing views were extracted again with the rules file alone,
which gives the cut layers no resistance, while every routed stage is timed
on its own extraction with the platform's via resistances
(``extraction.rst``).

Fix
---

Each of those outputs is now the AND of its register with a reset
synchronizer beside the port, which asserts as the reset input falls, and
the fill and context ports accept on the gated ready. Each side of the
register port is reset through a synchronizer of its own clock whose input
is ``reg_rst_n`` AND ``rst_n``, and ``csr_ack`` is gated by the ``reg_clk``
one (commit a84e9c1). The views now read the SPEF of the stage they come
from (commit 3f3f433).

Tests
-----

The ``reset`` and ``registers`` runs of the bench gained these cases:

- ``rst_n`` falls 711, 296 and 44 ps before an edge while a fill beat and a
  command are offered. Every ready, ``ctx_done`` and ``wchN_valid`` must be
  low 1 ps after the fall and 15 ps before the edge, a command seen taken
  must get its ``ctx_done``, and the next flush finds no line.
- The same with beats on all four channels, once with a reset of 4 cycles
  and once with a pulse that ends before the edge.
- ``reg_rst_n`` falls 0.3, 1.2 and 2.3 ns after ``csr_ack`` rose, with
  ``csr_req`` held: ``csr_ack`` must be low 1 ps after the fall and at the
  next ``reg_clk`` edge.
- 31 ``META_BASE`` writes of 0x08000000, each with a core reset of 1, 2, 4,
  8, 16, 20, 50 or 100 cycles at 5 to 20 ns into the handshake: no
  ``csr_ack`` while ``rst_n`` is low, and the register reads 0x08000000 after
  it (the reset value where the requester had already seen the acknowledge
  before the reset).

On the RTL before the fix the reset run gave 35 errors and the registers run
32, among them:

::

   fill_ready is 11111111 1 ps after rst_n fell 711 ps before a clk edge
   no ctx_done in 200 cycles for the command handed over on the first edge of reset
   wch_valid is 1111 1 ps after rst_n fell, with beats on channels 1111
   csr_ack is high 10 ps before the first reg_clk edge of a register reset
   register 0008 (META_BASE after a 1-cycle core reset from 9232.388 ns, 15.68 ns after csr_req rose) reads 80000000, expected 08000000
   csr_ack rose while rst_n was low

15 of the 31 writes were lost. With the fix all twelve runs pass
(``tests/bench.sh``, 9.5 s of processor time), also at two and five lanes,
and the four-state reset check (``tests/four_state.sh xcheck``) passes. The
sign-off's crossing check passes on the new reset structure (8 of 8 items,
partial run on the build of a2539d7).

Not checked here: the new cases have run on the RTL only; the gate-level
runs of the sign-off repeat them on the netlists.
