Top eighteenth pass
===================

The eighteenth pass lays the top out again on the RTL of commit ``9e442dd`` with two
changes for the path that stopped the seventeenth pass (``runs/top_seventeenth_pass.rst``):
the address of the north write buffer's bank 0, whose logic the placement put beside the
drivers of its other inputs, 280 um from the bank, and whose SRAM clock arrived 78.6 ps
before the launching register's.

- **Placement** (``flow/tresco_hdm/place.tcl``, memory input logic beside its macros): the
  memory input cone is every cell within four logic levels (buffers and inverters not
  counted) of an SRAM address, enable or write-enable pin whose loads are all SRAM input pins
  or cells of the cone. Each cell of the cone is set in the free row spot nearest the centre
  of the SRAM pins that it reaches and held there during global placement, as the port
  registers are. This covers every write-buffer bank and every queue RAM, not only north
  bank 0. Write data pins start no cone (their bits come from registers through an
  inverter, and the parity trees take their inputs from those registers).
- **Clock stage** (``flow/tresco_hdm/clock.tcl``, ``balance.tcl``): the SRAM clock taps aim at
  the registers' target, 550 ps at SS, where they aimed 25 ps ahead (525 ps). The hold repair
  gives the macros' inputs their 50 ps of hold. The insertion window (480 to 595 ps) and the
  skew limits are unchanged.

The machine that held the seventeenth pass's build was replaced, so this pass runs by make
from committed files alone, in a new build at ten threads for the top and five for the
lane.

Lane
----

``make final-lane views-lane`` rebuilt the lane from synthesis in about 20 minutes (route
629 s, ECO 364 s), and ``make signoff-lane`` ran its full sign-off again (14 minutes):

.. code-block:: text

   SIGNOFF PASS hdm_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure that it wrote to ``runs/signoff.csv`` equals the recorded run's
(``runs/lane_port_mends.rst``: setup +20.3 ps at SS, hold +13.3 ps at FF), so the file did
not change.

Placement trials
----------------

Two placements ran before the one recorded here, each stopped after its global placement:

1. On a scratch build with the lane's early views: after global placement, the 71 cells
   whose only loads were SRAM pins (69 of them more than 30 um from those pins, the worst
   403.5 um) were moved beside their pins and held, and global placement was run again from
   there (``-incremental``), which did nothing (``GPL-0156``: every cell was placed). At
   ``3_place`` the address of north bank 0 read -345.4 ps against ideal clocks: its gates
   stood at the bank, but the gates in front of them and the buffers that timing-driven
   placement had put along the old wire stayed, and the path crossed the die twice, to
   (379, 206) um and back.
2. On this build: the whole cone, moved after global placement with its buffers taken out by
   ``remove_buffers``. That command took out 27,261 buffers, every buffer of the placement,
   where the cone held 257, and global placement again did nothing; the run was stopped.

A first count of the cone on the scratch build, with write data pins among its starts, held
1,643 cells, 1,038 of them the data bits' inverters and 452 the parity trees' gates; data
pins were then left out of the starts (see above).

So the cone is held from the start of global placement, which then places the logic in
front of it toward the macros, and no buffer is taken out.

Placement
---------

``make place-top`` (2,084 s, 7.9 GB):

.. code-block:: text

   port registers: 2460 registers and their data gates set beside their pins
   macro inputs: a cone of 463 cells held beside their SRAM pins, 0 taken out by the placement's repair, 0 farther than 30 um (worst 1.9 um)
   TIMING 3_global_place setup_wns_ss -606.9 setup_tns_ss -175334.0 hold_wns_ff -33.7 hold_tns_ff -3958.8
   TIMING 3_place setup_wns_ss -36.4 setup_tns_ss -40.0 hold_wns_ff -33.7 hold_tns_ff -535.5
   Design area 43043 um^2 36% utilization.

The cone holds 80 write-address registers of the queue RAMs and 383 gates and inverters of
the write-buffer banks' and queues' addresses and enables (``reports/3_place_macro_inputs.txt``).
The fifteenth pass's placement read +9.8 ps and -29.6 ps.

Against ideal clocks the worst endpoint is ``poison_events[0]`` (-36.4 ps), from the north
band's line data register through the parity check (the fifteenth pass's flat timing listed
the same path at -47.6 ps), then ``u_lane0/trk_wr_line[38]`` at its port budget (-3.6 ps).
North bank 0's address now reads +17.0 ps: 903.0 ps from ``lane_entry[0]`` through the row
logic to an AND gate at (327.7, 79.4) um, five buffers to (57.6, 263.8) um, and the address
gates beside the bank; in the first trial the same endpoint read -345.4 ps. The path's wire
now runs once, from the row logic below the lanes to the bank, about 450 um, and the setup
repair of the later stages works on its buffers.

Clock stage
-----------

A first clock stage and route ran on this placement with the SRAM taps still aimed at
525 ps; the change of target replaced them before their figures were read, and only the
start of that run's ECO balance session is left (``TIMING 6_eco_balance_before
setup_wns_ss -205.1``, the seventeenth pass: -200.4 ps). The recorded clock stage, with the
taps at 550 ps, ran in 8 minutes:

.. code-block:: text

   copies: 984 lane update copies (498 of registers that capture a port, 275 of which took their original's place, 4 of logic from several registers)
   copies: 38 enable copies of 767 cells in all
   scan: 1041 register copies join the chains
   scan: 30 chains stitched again leaf by leaf, 728 leaf groups, 514 link buffers removed
   eco: 367 register copies merged back
   TIMING 4_clock_setup setup_wns_ss -114.3 setup_tns_ss -24871.8 (ss alone)
   clock: 427 cells of merged register copies taken off
   TIMING 4_clock hold_wns_ff 3.5 hold_tns_ff 0.0 (ff alone)
   scan: 30 chains of .../scan_chains.txt followed, 11576 flops

The chains hold 1,005 to 1,024 flops in the core and 105 on cfg_clk, and the lane chain
prefixes 100 to 209 (the seventeenth pass: 991 to 1,011, 105, 101 to 209). The seventeenth
pass's clock stage read -78.7 ps and +5.0 ps.

The worst endpoints at SS on placement estimates (``reports/4_clock_setup_ss_timing.rpt``):

- ``poison_events[0]``, -114.3 ps: from ``u_write_buffer.u_north.line_data[499]`` through
  the north band's parity check, 977 ps of data path, launched at 596.2 ps and caught at
  503.0 ps (derated);
- the lane copies of ``in_valid``, ``dec_wr_data`` and ``advance`` (-87.3 to -66.4 ps),
  the drain's credits from ``g_queue[6]`` (-72.9 ps), two clock gate enables (-68.3 and
  -66.9 ps), and the lane ports of ``dec_wr_data`` into ``u_lane0`` and ``u_lane1`` (-53.4
  and -48.9 ps); the reset recovery paths meet (+233.4 ps at worst).

No SRAM address or enable pin is among the ten worst endpoints of core_clk. Which of these
the ECO's balance, tune and repairs take away is for the ECO to show; the seventeenth pass's
clock stage read -78.7 ps, its balance -196.8 ps and its setup session -18.8 ps.

Route
-----

.. code-block:: text

   TIMING 5_global_route_repaired setup_wns_ss -278.0 setup_tns_ss -182690.0 hold_wns_ff -109.0 hold_tns_ff -41714.5
   TIMING 5_route setup_wns_ss -275.7 setup_tns_ss -204146.1 hold_wns_ff -109.0 hold_tns_ff -39355.7
   [INFO DRT-0199]   Number of violations = 0.

The route took 57 minutes at 22.2 GB, with no global route overflow and no violation left.
Its figures read both corners in one session, as every pass's route stage does (the
seventeenth pass: -261.2 ps and -111.4 ps).

ECO, first session
------------------

The ECO's balance session, the only ECO session that ran before the stop, read the route's
extraction at SS alone:

.. code-block:: text

   TIMING 6_eco_balance_before setup_wns_ss -199.9 setup_tns_ss -142798.5 (ss alone)
   balance: 158 branches, 0 without leaves, 112 moved, 8 delay buffers added, 133 taken off
   eco balance: 127 nets differ from the routed database
   TIMING 6_eco_balance_placed setup_wns_ss -202.6 setup_tns_ss -105637.5 (ss alone)

Before any repair, the worst endpoint is ``g_queue[5].u_queue.head_entry[88]`` from
``u_window.waiting[15]`` (-199.9 ps; the seventeenth pass read -200.4 ps at the same point),
then a lane copy of ``dec_wr_data`` (-184.7 ps), and north bank 0's SRAMs from
``lane_entry[1]`` (-177.3 ps at ``u_check/addr_in[3]``). That path's clock now arrives at the
bank 54.5 ps before the launch, which is the derates alone (547.4 ps late, 492.9 ps early);
its data path takes 1,056 ps, 373 ps of logic from the register to the AND gate at
(327.7, 79.4) um and 446 ps on the five RVT and LVT buffers from there to the bank, which the
setup session repairs (in the seventeenth pass it took -200.4 ps to -18.8 ps on estimates).

Status
------

Open. The pass stands at its route (``5_route``); the ECO from its balance session on, with
its trim rounds, the final layout, the full sign-off run and the project's own checks are
still to run, and the figures above are the flow's own. The last finished layout of the top remains the
fifteenth pass's (flow of commit ``0cf6bd4``, sign-off run recorded at ``acff7cf``).
