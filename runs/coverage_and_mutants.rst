Coverage to 100% and the mutant survivors
=========================================

The coverage run on the bench of commit ``0e2ef52`` left two items uncovered
(``signoff run signoff/tresco_hdm.toml --only coverage``, ``coverage/uncovered.txt``)::

    rtl/config/hdm_config.sv:353  hdm_config     cond_then  counter[number] <= sum[16] ? 16'hFFFF : sum[15:0];
    rtl/top/hdm_free_list.sv:70   hdm_free_list  if         end else if (refill) begin

Neither needed an exclusion. The ``regs`` run now clears ``ORPHAN_LINE_COUNT``, sends
32,868 rows of two lines without headers (two events a cycle), reads 65,402 just below
the top, then 0xFFFF, 0xFFFF again after one more row, and 0 after a write. The free
list's second branch is a refill with the map empty. A take into a bank depends on that
bank's free count three cycles earlier, so three lines can still land once the count
reads 3. The old band-full phase never got there, because with both crossbar ports
paused every line went to the roomier bank and the two stayed even. In the new phase
one port drains alone, so every write goes to the bank that is not being read.

The mutant check then had four survivors. Three now fail a run:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Change
     - Caught by
   * - 27
     - ``bank1_roomier`` compares a wrong bit
     - ``lines``: no line is ever read and the buffer is filled until ``link_ready``
       stays low, when STATUS may show at most 12 free lines (8 on the design, 22 on
       the mutated copy)
   * - 32
     - lane 2, decoder 23 written while no decoder write is valid
     - ``core_reset``: each decoder is committed as the last decoder write, the core is
       reset, and every lane must come back with all decoders uncommitted
   * - 105
     - ``row_pending`` ignores rows that hold only lines
     - ``regs``: STATUS read in the middle of a stream of line-only rows must show busy
   * - 12
     - ``g_queue[5].head_valid`` not cleared by the core reset
     - not caught (below)

Mutant 12 changes nothing at a port. The reset synchronizer holds the core reset for at
least two edges. At the first, every other queue head and the drain's port registers
clear, and at the second the drain pops the only head left, queue 5's, into port
registers that are still in reset. This was traced with probes on a scratch copy of the
RTL with a two-edge reset; the prover did not decide it in its time. It stands in
``signoff/pending``.

Each new check failed once on a scratch copy of the RTL that carried its mutation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``--only design,bench,coverage,mutants``
     - before
     - after
   * - lines, branches
     - 810 of 813, 307 of 309
     - 813 of 813, 309 of 309
   * - mutants, all
     - 27 of 30
     - 29 of 30 (2 proved equivalent, 1 set aside)
   * - mutants, control
     - 19 of 20
     - 20 of 20
   * - bench time, 12 runs
     - 6.5 s
     - 7.2 s

The bench holds the most runs that ``signoff`` accepts (12), so the new checks are
phases of existing runs. The other three event counters are not driven to saturation.
They share the saturating line with ``ORPHAN_LINE_COUNT``, and each would take about
65,000 cycles more. The bank-choice phase depends on how the write buffer picks a bank,
which ``doc/interface.rst`` leaves free. If that changes, the phase still passes but may
stop reaching the free list's empty-map branch, and coverage would show it again.

Mended RTL
----------

On the RTL of commit ``9e442dd`` the draws changed with the RTL. The top's run
(``signoff run signoff/tresco_hdm.toml --only bench,coverage,mutants``) read 840 of 840
lines and 320 of 320 branches, mutants 28 of 30 (1 proved equivalent, 1 set aside) and
control 20 of 20. Its survivors are the queue head-valid reset already in
``signoff/pending`` and a new one, the lane clock-gate enable held at 1
(``tresco_hdm.sv:213``), which loads only flags of bubbles that the lane's output masks;
it stands in ``signoff/pending``.

The lane's sign-off (``runs/lane_port_mends.rst``) drew 30 mutants of the lane RTL and
read 26 of 30 and 17 of 20. Traced in the mutated netlists, the survivors were decoder 23's
base compare at two nodes of its prefix tree, decoder 1's limit compare at region bit 9
(HPA bit 37), decoder 7's granularity bit 0, decoder 23's records reloaded from the update
bus at every edge (two control mutants), and the top node of the hit tree (decoders 0 to
15 against 16 to 23). The bench never committed decoder 23, gave decoder 7 only even
granularities and had no overlap across decoders 15 and 16. The ``decode`` test now
commits each decoder alone with two bound patterns that give every base and limit bit
both values and a region for each bit that decides the compare, commits all 24 with each
neighbouring pair overlapping, and writes an already committed decoder after the last
commit so that its record sits on the update bus. The lane's mutants then read 30 of 30
and 20 of 20 on the same draw (``signoff run signoff/hdm_lane.toml --only mutants``), and
the top's figures stayed as above.
