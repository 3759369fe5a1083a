Bugleweed-FBC design review
===========================

The plan was reviewed against the requirements alone, before design work, by
working concrete cases through it step by step and recomputing its budgets.
Findings DR-1 to DR-12 come from the first review and R2-1 to R2-5 from a
second review of the plan. R3-1 to R3-14 were found later by the project's own
simulations and checks and by the runs of the flow. Every fix in the RTL is
part of the specification, and every fix in the flow is part of its stages.
Results are those of the latest run that covers each row. For both levels
that is release-6, in which ``make signoff`` built the top from a clean
checkout (commits ``219d86b`` to ``36e8821``) and took the tile's build over
from release-5 unchanged, so the tile's figures are release-5's. The tile ends
SIGNOFF PASS there. Every timing item of the top's sign-off passes, and the
sign-off ends SIGNOFF FAIL with 28 checks passed only because ``slack`` also
judges a pending row under which nothing fails any more. That row has since
been removed. The top's bench, coverage, mutant and gate-level checks pass,
and the gate-level check runs every bench run on the synthesized and the
final netlist. The scan shift passes on release-6. Flat timing had not
completed on release-6 when this table was written, and the clock check
across both levels, the UPF check and the four-state simulation on the final
netlists had not run on it. A row that rests on one of them names the older
run and says that it is not the current database.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A lane gets the first 32 quads of tile A, then all of tile B, then the
       first quad of tile C. Replay from the oldest slot alone stops at
       subblock 8 of A, B is never sent, C finds no slot and the lane hangs.
     - critical
     - The replay switches to the other slot at a subblock boundary when the
       older slot's next subblock is not complete. The tile keeps one context
       for each slot.
     - ``fbc_top_tb +test=orders``, which passes on the RTL and on
       release-6's netlists in its sign-off, and the Murphi lane model
       (``make model``)
   * - DR-2
     - A credit loop of 18 cycles with ``ENTRIES`` = 4 moves four subblocks in
       18 cycles, 28.4 pixels per clock.
     - critical
     - The loop is held to 16 cycles, four in the top and at most twelve in the
       tile. The credit returns at the compactor's last read of the entry.
     - every ``fbc_tile_tb`` run, which fails on a credit later than 12
       cycles and passes in release-6's tile sign-off, and ``fbc_top_tb
       +test=workload`` at the committed ``ENTRIES`` = 4, the smallest
       accepted value (32.000 pixels per clock), whose goal passes in
       release-6's top sign-off
   * - DR-3
     - A subblock that ends mid-beat keeps its entry until later subblocks fill
       the beat. The loop reaches 21 cycles, and if the source pauses the last
       words never leave.
     - major
     - Every subblock starts on a new beat (see R2-1), so its last beat leaves
       with its own strobes and never waits for a later subblock.
     - ``fbc_tile_tb +test=flat`` and ``fbc_tile_tb +test=dr12``, both
       passing in release-6's tile sign-off
   * - DR-4
     - The field words with eight Y planes make 13 words in one cycle. A
       network built for nine words needs a fifth cycle, 25.6 pixels per clock.
     - major
     - The compactor takes 14 words a cycle into an accumulator of at least 24
       words (raised from 22 by R2-5).
     - ``fbc_tile_tb +test=worst``, and the tile's sign-off timing on
       release-6 (setup +17.3 ps at SS after extraction, SIGNOFF PASS)
   * - DR-5
     - Tile A is open with 40 quads when ``pwr_sleep_req`` rises, and the next
       quad opens tile B. A drain that refuses new tiles never completes A, so
       ``pwr_sleep_ack`` never rises.
     - critical
     - The drain keeps the normal slot rules, and the lanes stop only when every
       slot is empty and all work is out.
     - ``fbc_top_tb +test=sleep`` and ``fbc_top_tb +test=drain_lanes_last``,
       passing on release-6's netlists in its sign-off, and the Murphi lane
       model
   * - DR-6
     - The SoC drops ``pwr_sleep_req`` while ``VDD_SW`` is still falling. The
       sequencer sees ``pwr_good`` high, opens the clamps and unknowns reach the
       always-on logic. A rail that never comes good hangs without a sign.
     - major
     - The acknowledge waits for ``pwr_good`` low, a wake needs a rising edge,
       a fall while awake closes the clamps and sets ``rail_fault``, and a wake
       time-out sets ``wake_timeout``.
     - ``fbc_top_tb +test=sleep`` (early wake, fall while awake) and
       ``fbc_top_tb +test=regs`` (wake time-out), passing on release-6's
       netlists in its sign-off, and the four-state runs ``early_wake``,
       ``rail_fault`` and ``lost_rail`` of ``scripts/power_sim.sh``. These
       pass on the RTL, and with ``--netlist`` they last passed on
       top-eco-6's final netlists, not the current database.
   * - DR-7
     - ``pwr_*`` flops on ``reg_clk`` take their reset values on a pulse of
       ``rst_reg_n`` alone, which asks for the rail during sleep or cuts it
       under running tiles. In ``shift`` a chained ``pwr_off_req`` toggles the
       rail at 100 MHz.
     - major
     - ``pwr_*`` outputs follow the sequencer through synchronizers that
       ``rst_reg_n`` does not reset, and ``test_mode`` holds ``pwr_off_req``
       low. The specification states what each reset alone does.
     - ``fbc_top_tb +test=resets``, passing on release-6's netlists in its
       sign-off, and ``scripts/scan_shift.sh``, which shifts through every
       chain and checks that ``pwr_off_req`` stays low. It passes at both
       levels on release-6's final netlists, through all 21 chains. On
       release-2's netlists chains 0 to 13 gave wrong bits (see R3-8).
   * - DR-8
     - Tiles 4m and 4m+1 finish in the same cycle. The second insert reads the
       tag word before the first write lands and drops the first presence bit,
       so the line never fills.
     - major
     - A header whose set is in the tag pipeline is stalled or given the
       pending tag word.
     - Murphi header-cache model (``make model``), and
       ``fbc_top_tb +test=hdrcoll``, passing on release-6's netlists in its
       sign-off
   * - DR-9
     - Top and tile each keep 0.45 ns of a crossing path, 0.90 ns against
       0.863 ns. Both levels pass alone while flat timing fails by 37 ps. The
       header path from column 0 runs about 520 um.
     - major
     - Into the tile 0.40 + 0.40 ns, out of it 0.35 + 0.45 ns. The header path
       is registered in each spine segment, and the top's tree reaches each
       tile clock pin early by the tile's insertion delay.
     - ``scripts/flat_timing.sh``, which had not completed on release-6
       when this table was written. It last passed on top-eco-6, not the
       current database, in every mode at
       SS and FF, with setup +32.3 ps into the tiles and +64.5 ps out of them
       at SS, hold +2.3 ps into them and +5.9 ps out of them at FF, and the
       top's own paths at +0.7 ps setup and +4.3 ps hold.
       ``scripts/clock_skew.sh`` has not run on release-6. It failed on
       top-eco-6, not the current database, where the port registers of
       both levels spread 80.0 ps at SS against 44.4 ps while the tiles'
       port registers were only 6.4 ps (SS) and 18.9 ps (FF) behind the
       top's boundary registers on average (see R3-10 and R3-11).
   * - DR-10
     - Skid entries on every registered stream and a header deserializer per
       lane bring the top to about 21,000 cells against an estimate of 17,000.
     - minor
     - The estimate is raised to 20,000, with one shared header deserializer
       behind the arbiter.
     - Counts only, with no test. In release-6 the tile has 31,260 cells
       and the top 42,197 of its own after synthesis, so the top is more
       than twice the raised estimate. The reasons are in the specification,
       section "Sizes", and in record tile-synth-1. The sign-off ``size``
       check passes on both levels of release-6.
   * - DR-11
     - The fake SRAM Liberty charges about 6 mW for a regfile at speed, and
       sign-off adds the 3 mW estimate to it. Staging comes to 97 mW instead of
       48 mW.
     - major
     - Flow and sign-off read a run-time copy of each SRAM Liberty with its
       internal power removed, and drop figures are marked as estimates.
     - ``scripts/sram_liberty.py`` writes the Liberty copies. The tile's
       sign-off drop passes on release-6 (0.34% of VDD). The top's ``ir``
       and ``power`` checks pass on release-6, with a static drop of 1.31,
       1.71 and 1.74% on VDD, VDD_SW and VSS against 1.8%, and 184.7 mW for
       the block at SS, in which each SRAM counts with its estimate.
   * - DR-12
     - A tile that ends in a 7-word partial beat completes it with beat 62, and
       the next incompressible tile's beat 0 follows at once, so a one-beat
       backlog persists.
     - minor
     - A one-beat output buffer follows the compactor, inside the 16-cycle
       transit budget.
     - ``fbc_tile_tb +test=dr12``, passing in release-6's tile sign-off
   * - R2-1
     - Two tiles are interleaved, each with a first subblock of 31 words and
       raw subblocks after it. With words packed across subblocks, each raw
       subblock touches five beats, which four cycles cannot carry.
     - major
     - Every subblock starts on a new body beat, and sizes for offsets count
       whole beats. A subblock then takes at most four beats.
     - ``fbc_tile_tb +test=interleave31``, passing in release-6's tile
       sign-off
   * - R2-2
     - A tile is drawn again while its slot is still being replayed. Its new
       quads join the old slot and overwrite staged quads that have not been
       sent.
     - critical
     - A slot stops matching once all 64 of its quads are present. A later quad
       with the same coordinates opens the other slot or waits, and the older
       slot is replayed first.
     - ``fbc_top_tb +test=orders``, passing on release-6's netlists in its
       sign-off, and the Murphi lane model
   * - R2-3
     - Two headers of one tile finish four cycles apart, one from each slot.
       A single header register loses one of them or stalls the tile while the
       other waits for a grant.
     - major
     - Each slot has a finished-header register separate from its running
       context. Completion stalls only when that slot's previous header has
       not been sent.
     - ``fbc_tile_tb +test=slots``, passing in release-6's tile sign-off,
       and ``fbc_top_tb +test=hdrcoll``, passing in release-6's top sign-off
   * - R2-4
     - ``rst_core_n`` is pulsed alone with the rail up. A sequencer that waits
       for a rising edge of ``pwr_good`` never restarts the tiles, and one that
       resets with ``pwr_off_req`` high cuts the rail.
     - critical
     - The sequencer resets to a clamped restart state with ``pwr_off_req``
       low. It accepts ``pwr_good`` held high for the settle time without an
       edge, and if ``pwr_good`` falls it stays clamped and starts again.
     - ``fbc_top_tb +test=resets``, passing in release-6's sign-off, and the
       four-state run ``core_reset`` of ``scripts/power_sim.sh``, which
       passes on the RTL and last passed on top-eco-6's final netlists, not
       the current database
   * - R2-5
     - A subblock of 10 words, one with constant Y and every plane of Co, Cg
       and A, and one of opaque colour noise. With packing across subblocks
       the accumulator must hold 24 words, not 22.
     - critical
     - The accumulator is built and timed for 24 words. With beat alignment the
       same sequence reaches 23, and it stays a directed test.
     - ``fbc_tile_tb +test=case5``, and the tile's sign-off timing on
       release-6 (setup +17.3 ps at SS)
   * - R3-1
     - Found by the four-state simulation. ``pwr_good`` falls while the tiles
       are awake and their outputs become unknown at once. The fall passes a
       synchronizer and two registers, so the clamps close four core cycles
       later, and unknowns reach the lanes' body slices, credit and header
       stages in the meantime.
     - major
     - The interface requires ``pwr_good`` to fall at least eight core cycles
       before ``VDD_SW`` leaves its operating range, and the clamps close
       within five. A clamp driven straight from the pin was not chosen,
       because it would put an unbounded asynchronous path into every clamp
       and the always-on flops behind it.
     - four-state run ``rail_fault`` of ``scripts/power_sim.sh`` with the
       eight-cycle lead, passing on the RTL and last on top-eco-6's final
       netlists, not the current database. On the RTL it fails with
       ``+fault_lead=3``.
   * - R3-2
     - Found on the global routes of run top-route-4. The power sequencer's
       counter missed setup by 69.5 ps at SS on 18 endpoints, because the
       lanes' combined empty flag came from as far as lane 1, 450 um away.
       Moving the sequencer into the spine made setup worse and was
       withdrawn.
     - major
     - Each lane's registered empty flag is registered again beside the
       sequencer before the flags are combined. The close judges the lanes a
       cycle later, so every ready stays low four cycles instead of three
       when a quad taken before the close reopens the lanes.
     - ``fbc_top_tb +test=drain_lanes_last`` (a lane as the last to empty,
       the four-cycle window and a quad offered too late) and
       ``fbc_top_tb +test=sleep``, both passing in release-6's sign-off,
       and the top's sign-off timing. The counter (``u_pwr_seq.count``) had
       +44.0 ps of setup at SS on release-2. No later record gives its
       slack, and every setup item of release-6's sign-off passes (worst
       +5.7 ps at SS in ``sleep``).
   * - R3-3
     - Found by ``scripts/check_upf.py`` on top-route-5. Nine of the 1,648
       tile outputs passed an always-on buffer ahead of their clamp (two scan
       outputs through placement buffers, seven header bits through hold
       delay cells). Those cells take a switched input on the always-on rail.
     - major
     - The flow places every clamp beside its tile pin and keeps repair off
       the nets from the tile outputs to the clamps. Setup repair makes no
       pin swaps, which would move a clamp's input net.
     - ``scripts/check_upf.py`` (``make upf-check``), which has not run on
       release-6. It last passed on top-route-11's final databases without
       an ECO, not the current database, with all 1,648 outputs reaching
       the top through their clamps alone.
   * - R3-4
     - Found at the top's clock tree. Synthesis merged the eight lanes' clamp
       enable flops into one, which drove the clamps of every tile across the
       die and missed setup on its way to lanes 0 and 1.
     - major
     - The flow makes a copy of the flop and its pass gate for each lane at
       global placement and stitches the seven copies into the top's scan
       chains.
     - ``scripts/check_upf.py``, which last passed on top-route-11's final
       databases without an ECO, not the current database, with each lane's
       clamps on their own enable flop. The top's sign-off timing gave
       +31.2 ps of setup at SS on the worst path from a clamp enable in
       release-2, and no later record gives it. With the fix of R3-8, the
       top's RTL and equivalence checks and ``scripts/scan_shift.sh`` pass on
       release-6.
   * - R3-5
     - Found while measuring source orders on the top bench. Two tiles
       interleaved quad by quad on a lane arrive together and share the
       replay time, because a slot is released only after its sixteenth
       subblock is read. Such a pair reaches 30.567 pixels per clock in
       subblock order and about 17.6 in random quad order.
     - minor
     - None yet. The requirement's rate of 32 pixels per clock applies to
       these orders, and the miss is open. No data is lost. The
       specification, section "Source orders", lists the orders that hold
       32 pixels per clock.
     - ``fbc_top_tb +test=workload`` and ``+test=orders`` hold 32.000 for
       the orders they send. The losing orders were measured with the
       ``workload`` run changed and are kept in no committed run.
   * - R3-6
     - Found by ``scripts/power_sim.sh --netlist`` on top-route-5. On the
       final netlists the tiles' scan outputs go unknown in functional mode
       once the clamps open, because each tile chain ends in a flop without
       reset. They reach ``scan_out[15:0]``. In the RTL the tile drives them
       low, so only the netlist simulation shows this.
     - minor
     - In the top, each lane's two tile chain outputs pass an AND gate with
       ``test_mode`` after their clamps, so they stay low in functional use.
       The specification lists this RTL change in section "RTL freeze".
     - ``scripts/power_sim.sh --netlist`` (``make power-sim-netlist``), which
       has not run on release-6. It passed its six runs with no bit masked on
       release-2 and last on top-eco-6's final netlists, not the current
       database. It failed all six on top-route-6.
   * - R3-7
     - Found by comparing the flow's report of top-route-7 with timing on
       its extracted wires (record top-ir-1). The port budgets count from the
       register nearest the mean clock arrival when the constraints are read,
       and the route and final stages read them before any wires existed.
       They counted from a register 19.2 ps behind the routed mean at FF on
       top-route-6 and 11.6 ps ahead of it on top-route-7. The flow's report
       of top-route-7 read -46.2 ps of hold and -58.0 ps of output setup where
       the routed mean gives -35.6 and -41.4 ps, and repair worked to the
       same shifted budgets.
     - major
     - The route stage reads the constraints again after global routing, on
       its parasitics, and the final stage after extraction (commit
       ``ccf5104``).
     - No check compares the flow's timing with the sign-off. On release-5
       the ECO stage read +2.5 ps of setup at SS on its own extraction where
       the sign-off read -0.7 ps on the same path (``hdr_ready``), and the
       stage, which then sized only endpoints below 0 ps, left it alone.
       Since commit ``219d86b`` it sizes every endpoint under its setup
       margin and runs a second pass when setup stays under 5 ps at SS. On
       release-6 every setup item of the sign-off passes, with +5.7 ps at
       SS in ``sleep`` the worst. Flat timing last read the top's own paths
       6 ps below the sign-off (+0.7 against +6.7 ps) on top-eco-6, not the
       current database.
   * - R3-8
     - Found on release-2 by the top's sign-off equivalence and RTL checks and
       by the scan shift. Global placement copies each lane's clamp pass gate
       and connected every input not on a net named ``test_mode`` to the copy
       of the enable flop. The gates of R3-6 gave ``test_mode`` more loads,
       synthesis buffered it, and the copies for lanes 0 to 6 took the enable
       flop on both inputs. Their clamps behave as in the RTL in functional
       use, but in test mode they follow the enable flops as these shift.
       Chains 0 to 13 gave 231 to 290 wrong bits each, and 2,681 registers'
       next states differed from the synthesized netlist.
     - major
     - Each gate copy takes the flop copy on the input that leads back
       through buffers to the merged flop and keeps the original gate's net on
       the other. Placement stops with an error unless exactly one input leads
       back (commit ``2967a55``).
     - The error stop in global placement, and the top's equivalence and RTL
       checks and ``scripts/scan_shift.sh``, which all pass on release-6.
   * - R3-9
     - Found by the top's sign-off timing on release-2. The core reset
       synchronizer reaches every flop of the core clock through a buffer
       tree that spans the die, and it is clocked with the late groups. Its
       path into lane 0's empty flag misses setup by 61.0 ps at SS, with
       15 endpoints failing. On the global routes the synchronizer was clocked
       94 ps after that capture flop, and the route stage measured -139.8 ps
       there before detailed routing.
     - major
     - None kept. Balancing the synchronizer's clock group early was tried in
       top-route-8 together with repeated balancing feeds. That run did not
       converge and was stopped, so neither change was kept, and which of
       them caused it was not separated. No record since release-2 names the
       path as a worst path, and ``signoff/pending`` no longer lists it.
     - The top's sign-off timing, open on release-2 at -61.0 ps. No later
       record gives this path's slack, and every setup item of release-6's
       sign-off passes.
   * - R3-10
     - Found by flat timing and the clock check across both levels on
       top-route-10. The tiles' port registers were clocked 108.6 ps after
       the top's boundary registers at SS. The tiles were 44 ps late on the
       placement estimates already, because the balancing aimed at the 90th
       percentile of its groups. The register tree then routed 39.4 ps
       faster than estimated while the trunk did not, and the smallest tile
       clock gate slowed the tile's tree by about 20 ps beyond its view. Flat
       timing took its budget reference from a tile register and read the
       top's own paths 95 ps worse than the sign-off.
     - major
     - Each tile clock gate is an ICGx5. The balancing counts a tile at its
       pin plus its view's insertion delay plus 45 ps, and aims the groups at
       the latest tile where that is later than their 90th percentile
       (commits ``9bd4b7b`` to ``1e4b713``).
     - ``scripts/clock_skew.sh`` and ``scripts/flat_timing.sh``, neither of
       which had completed on release-6 when this table was written. On
       top-eco-6, not the current
       database, the tiles' port registers were 6.4 ps (SS) and 18.9 ps (FF)
       behind the top's boundary registers on average and flat timing
       passed, while ``scripts/clock_skew.sh`` failed on R3-11. On the
       global routes of release-5, not the current database, the tiles'
       registers were clocked 14.8 to 38.3 ps before the mean of the top's
       core-clock flops (route stage).
   * - R3-11
     - Found on top-route-11. Long clock nets route far slower than their
       placement estimates (the trunk's root net 39.2 ps on the estimates and
       120.3 ps on the global routes), so the tree balanced on the estimates
       parts on the routes. The top's boundary registers spread 126.8 ps at
       SS, and the tiles of lanes 4 to 7 are clocked after those of lanes 0
       to 3.
     - major
     - The trunk and the tree's long wires are repeated ahead of the
       balancing (commit ``a05ee39``). The ECO stage corrects the routed
       tree before its data repairs, by splitting slow leaves and by
       flavour swaps of the tree cells above late port registers (commit
       ``f10984f``), and a leaf that an earlier pass split is left whole
       (commit ``7f1c674``). The clock check across both levels stays open
       and is listed in ``signoff/pending``.
     - The sign-off ``clocks`` check, which passes on release-6. The port
       registers lie within 35.2 ps of their mean at SS in ``func`` against
       44.4 ps, with none of 4,550 over, and the clock slew is 47.9 ps at TT
       against 60 ps.
       ``scripts/clock_skew.sh`` has not run on release-6. It failed on
       top-eco-6 at 80.0 ps (SS) and 50.4 ps (FF), and on top-eco-7, with
       the ECO stage's clock corrections, at 56.2 ps (SS) and 49.1 ps (FF),
       neither of which is the current database.
   * - R3-12
     - Found on top-route-11. The quad inputs of lanes 4 and 5 miss setup by
       143.8 ps at SS on 294 endpoints. The worst port (``quad5_data[95]``)
       drives 27.6 fF to its first hold cell, which the route stage moved
       beside its load, so that cell sees a 250 ps edge and takes 188 ps.
     - major
     - The ECO stage sizes by ``replace_cell`` instead of the resizer,
       whose callback stopped on the routed top, and routes only the nets it
       changes. The route and clock-tree stages spread hold chains between
       driver and loads, and so does the ECO stage's hold repair. The ECO
       stage runs a second time on its own routed result where the first
       pass misses (commit ``f5b414c``). Its routing repeats in rounds, each
       in an OpenROAD session of its own, and frees the nets at the router's
       leftover violations for the next round (commits ``35787cf`` and
       ``67a5e68``).
     - The top's sign-off timing on release-6, which passes in every mode at
       SS, TT and FF, with setup +10.7 ps at SS in ``func`` and hold +3.2 ps
       at FF. The quad inputs meet their budget (+11.0 ps at
       ``quad1_pos[4]``), and the ``electrical`` check passes with no pin
       over a limit.
   * - R3-13
     - Found by the top bench's ``regrace`` run. A read of ``SETTLE`` that
       the core performed as ``rst_core_n`` fell was performed again once
       the reset ended, because the core reset cleared the core side's
       request synchronizer and acknowledge while the acknowledge was still
       crossing. The held read data changed just before the register side
       copied it, and the read returned 256 instead of 300 in 126 of 324
       trials.
     - major
     - The core side's request synchronizer and acknowledge in
       ``fbc_reg_cdc`` have no reset, and a core reset only holds back a new
       access (commit ``219d86b``). The specification lists the change in
       section "RTL freeze" and describes the crossing in section "Register
       port and its crossing".
     - ``fbc_top_tb +test=regrace``, passing on release-6's RTL and netlists
       in its sign-off, and ``make fbc_top-crossing`` in CI, which runs it
       with the checks inside ``fbc_reg_cdc`` (each access performed once
       and never in reset). The ``regreset`` run covers the earlier change
       to the held read data.
   * - R3-14
     - Found by reasoning over R3-13's fix. At power-up the core side of
       the register crossing has no reset, so until the register-domain
       reset has cleared the request and two core edges have passed, it can
       see a request with no acknowledge of its own. A ``rst_core_n``
       released before that performs whatever access the register side's
       holding registers happen to contain, a write to any register
       included. A simulation of the crossing alone from random start
       states, not kept in the repository, performed such an access in 14
       of 60 start states with a core reset of 4 core cycles released
       first, and in none of 60 with both resets released together.
     - major
     - No change to the RTL. The specification (section "Resets"), the
       interface (section "Resets") and the integration notes require
       both resets low at power-up and ``rst_core_n`` released no earlier
       than ``rst_reg_n``.
     - No test. The top bench releases ``rst_reg_n`` first and the
       four-state power simulation releases both together, as the rule
       allows, and no run releases ``rst_core_n`` first.
