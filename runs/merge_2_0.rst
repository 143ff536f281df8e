Merge of releases 1.1 to 1.3
============================

Releases 1.1 to 1.3 were built as ECOs on the release 1.0 layouts, with
their RTL and test changes kept as patches beside the 1.0 sources. Release
2.0 starts by taking those changes into ``rtl/``, ``tb/`` and ``tests/``.
The merged files are the patched copy that the release 1.3 flow wrote
(``make seq-source`` at commit ``00bc7e7``), so ``rtl/`` is the release 1.3
RTL and ``tb/`` is the release 1.3 testbench, byte-equal to the locked copy.

Proof
-----

``make merge-equivalence`` synthesizes the merged RTL with the release 1.3
synthesis scripts and constraints, in a copy of the release tree whose
``rtl/`` is replaced by this branch's with the later release 2.0 changes
taken back (``tests/releases/2.0_*.patch``), and proves each level's netlist
equal, register by register, to the release 1.3 synthesis of the patched
sources (the lane of ``build/mo``, the top of ``build/seq`` in the release
tree). ``make merge-equivalence-bad`` swaps the inputs of two registers in
each merged netlist (bits 0 and 1 of the elastic buffer's write pointer in
the lane, the pairing's ``paired_q`` and ``seq_due_q`` in the top) and must
see both proofs end as not equivalent.

Run of 2026-12-25 on commit ``2ea7149`` with the make files of this change:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, registers (both syntheses)
     - Proof
     - Bad case
   * - ``cdr_lane``
     - 10,054, 1,658
     - equivalent, under 1 s
     - not equivalent
   * - ``cdr_rx`` (lane as a black box, 8 SRAMs and 4 lanes compared at
       their pins)
     - 7,680, 1,645
     - equivalent, 1 s
     - not equivalent

Tests on the merged sources
---------------------------

Every run of the earlier releases now takes the merged sources in place.
The tests that must refuse an earlier release take the later releases' RTL
changes back from the merged RTL, in reverse order, with the patches that
made them (``tests/releases/``). Taking all four back gives the release 1.0
RTL byte for byte. The fault and test-bug patches of ``tests/faults/`` name
their files from the project's root.

One expectation changed. The review case that plants the lead limit of 468
(``eco_lead_limit_468``) was refused on the release 1.1 sources by both
``loss_lagging`` and ``thresholds_lagging``. On the merged sources
``loss_lagging`` passes it: the sequence pairing of release 1.3 moves the
marker at which the search decides, and the lagging lane's lead reaches the
deskew buffer below 468 in that run. ``thresholds_lagging`` still refuses
it (no alignment within 3,400 cycles, ``deskew_overflow`` at a lead of
464), so ``make eco-review-bad`` now holds that run alone to it, and the
top's sign-off keeps the fault as a ``[[fault]]`` caught by ``make
eco-review``. The limit of 468 is therefore seen by one run where it was
seen by two.

Release 1.3 stays buildable
---------------------------

``make signoff-1.3`` takes the tree of commit ``00bc7e7`` out of the
repository's history into ``build/release_1.3/tree``, builds releases 1.0
to 1.3 there and signs 1.3 off as that commit's ``make signoff`` did. The
ECO stages and patches then left this branch, and the records of the runs
that built them stay in ``runs/``.
