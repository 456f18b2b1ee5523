Design review
=============

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
R12 to R15 come from a second reading of the plan against the requirements.
Each fault that could be shown with a failing case is listed below with its
fix, which is part of the Fatwood-IRE specification, and with the test or run
that covers it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - In a tile row whose windows have a pad row, the expand of tile ``t+1``
       ends at 9,216 cycles, before the project of tile ``t`` reads its last
       residual at 9,792. The slot rotation hands slot ``t`` to the fill of
       ``t+3``, which overwrites residual words 116 to 177 while they are
       still read, and the same happens at the tile before the last of every
       row and in every block with ``Cin`` below 32.
     - serious
     - Each input buffer slot carries a release flag, set by the project's
       last residual read of its tile, and the fill takes a slot only once it
       is released.
     - ``test=shapes`` (16-128-16) and ``test=relu6_pad`` (pad rows), compared
       with the model. An assertion in the top's sequencer that the fill never
       writes an unreleased slot.
     - passing (``make bench``, 48 runs)
   * - R2
     - Pad pixels and the left halo of a row's first tile were written as byte
       0. With a ReLU6 expand output (``zp_e`` = -128) byte 0 stands for about
       3.0, so every output in the first and last image rows and columns is
       wrong.
     - serious
     - Pad pixels and the row-start halo are written as ``zp_e``.
     - ``test=relu6_pad``, with a nonzero ``zp_e`` and a ReLU6 clamp, full
       image compared with the model.
     - passing (``make bench``, 48 runs)
   * - R3
     - Taps (72 bits), bias (32), multiplier (16), shift (6), zero point (8)
       and clamps (16) come to 150 bits a channel, and the three 32x46
       depthwise macros give 138.
     - serious
     - Zero points and clamp ranges are per stage and per block, held in
       configuration registers. The per-channel word is 126 bits over the
       three macros.
     - ``test=shapes`` and ``test=relu6_pad``, with per-channel scales and
       per-block zero points. The word layout is given in the Fatwood-IRE
       interface specification, section "Depthwise parameters".
     - passing (``make bench``, 48 runs)
   * - R4
     - With toggles and synchronizers cleared by a reset of one domain alone,
       a core reset gave the ``hclk`` side a false block-done (and ``irq``)
       and the core a false START on release. An AHB reset alone flipped the
       START toggle and started a block with the reset configuration.
     - serious
     - Synchronizer flops carry no reset. Event toggles are cleared only
       while both domains are in reset, a receiving edge flop in reset follows
       its synchronizer, and the core checks the shape on its own copy.
     - ``test=core_reset +blocks=1/2`` and ``test=ahb_reset +blocks=1/2``,
       reset in mid-traffic after an odd and an even number of blocks, with
       no spurious ``irq``, START or done.
     - passing (``make bench``, 48 runs)
   * - R5
     - With a reset synchronizer on ``hresetn`` the AHB block stayed in reset
       for two ``hclk`` cycles after release, so a transfer in the first cycle
       was dropped but answered OKAY.
     - serious
     - ``hresetn``, which the fabric releases on an ``hclk`` edge, is the AHB
       block's synchronous reset and is timed as an AHB input.
     - ``test=ahb_reset +blocks=1/2``, a write and a read-back in the first
       cycle after ``hresetn`` rises.
     - passing (``make bench``, 48 runs)
   * - R6
     - ``in_ready`` and ``out_valid`` stayed high for one or two edges after
       ``rst_n`` fell, so beats were taken by logic already in reset. A START
       written in the 2 to 3 ``hclk`` cycles before the core-in-reset level
       arrived got OKAY.
     - moderate
     - The first fix gated the ports with the asynchronously asserted
       reset, which R12 showed to be unsafe. The ports now close from the
       reset synchronizer's output flop one ``clk`` edge before the logic
       behind them enters reset, and a START that races the reset is either
       ERROR or accepted and dropped, as the Fatwood-IRE interface
       specification, section "Resets", gives.
     - ``test=core_reset +blocks=1/2``, ``rst_n`` asserted with beats in
       flight both ways and START written in the cycle after ``rst_n``
       falls, with no beat taken once a port has closed.
     - passing (``make bench``, 48 runs)
   * - R7
     - The first tile of a row expands 90 pixels in 11,520 cycles, above
       11,300. The plan's 10,240 held only for inner tiles.
     - moderate
     - The target is an average over whole tile rows (first tile 90 pixels,
       last 70), ``tile_cycles`` is measured that way, and the row-start case
       is derived in the Fatwood-IRE specification, section "Cadence".
     - ``test=workload``, ``FIGURE tile_cycles`` held to 11,300.
     - passing (``make bench``, 48 runs)
   * - R8
     - A window buffer of four 10-row columns (2,560 flops) left 0.081 um2
       for each other cell of a slice at 52% in 112 x 120 um, less than a
       NAND2x1.
     - serious
     - The window buffer is a band of three rows, four columns deep (768
       flops), with the banks interleaved by row. Outlines are set again from
       the first placed netlist.
     - Placement utilization of each partition, measured by the floorplan
       check script.
     - passing (slice and project at 49.1% placed)
   * - R9
     - With a single feed point per 50 um bump, the top's drop is about 2.2%
       over a slice and 2.9% over the input buffer at 1.3 to 1.7 W/mm2, above
       its 2.0% share, while a partition's own drop is about 0.2% against its
       1.0%.
     - moderate
     - The top gets 2.5% and each partition 0.5%. Each bump is modelled as
       several feed points on the M9 straps under its pad, and the window
       buffer is clocked only on loads.
     - ``signoff run`` ir at each level, and ``make ir-spread``, which adds
       the top's drop at each partition's straps, with the partition's
       current spread as its own run feeds it, to the partition's own drop.
       With the top's M6 to M8 straps every 2.7, 5.4 and 12.5 um, the top of
       commit 6b0099b reads 1.76% VDD and 1.71% VSS in its sign-off run, and
       top plus partition 1.68% VDD and 1.49% VSS, on the slice of c406ab1
       (0.41%) and the project of e2eb799 (0.28%). At half that density the
       top of 66a0322 read 4.78% and 3.68%.
     - passing on the closure round's top; to be measured again on the
       closure layouts
   * - R10
     - Four slice chains held at least 4,288 flops (1,072 each), and the
       project and the top came to about 900 a chain, against the limit of
       700.
     - moderate
     - Six chains in each partition, and three core chains and one ``hclk``
       chain in the top, 34 chains in all.
     - Scan shift simulation through every chain, with chain lengths
       reported (``scripts/scan_check.py``).
     - passing (whole engine, 42 chains, first full pass)

   * - R11
     - Raised after the first synthesis, against the fix of R10. The project
       has 6,826 flops and the top 3,247 (about 2,950 on ``clk``), so six
       project chains hold about 1,140 flops each and three top core chains
       about 980, against the limit of 700. The project's 2,240 parameter
       flops cannot move to a macro, because both weight macros are read in
       every cycle of a pixel and the staging banks are full at ``Ce = 128``.
     - moderate
     - Twelve chains in the project and five core chains in the top, 42
       chains in all. The slices keep six chains after their expand
       parameters moved into the halo cache (3,449 flops a slice).
     - Scan shift simulation through every chain, with chain lengths
       reported (``scripts/scan_check.py``).
     - passing (whole engine, 42 chains of at most 620 flops, first full
       pass)
   * - R12
     - A START write is in its data phase when ``rst_n`` falls close to an
       ``hclk`` edge. The asynchronously asserted core reset level feeds the
       flops behind ``hresp``, ``hreadyout`` and the START toggle, which are
       running, so they can take different values: START toggles under an
       ERROR response, or ``hresp`` rises without its first cycle. On
       ``clk``, ``in_ready`` and ``out_valid`` fell between edges into the
       DMA, which need not be in reset. Simulation and static timing do not
       show it.
     - serious
     - Every reset level that feeds running logic is synchronized for its
       assertion as well as its release. The ports close from a flop first
       and the core logic enters reset one edge later. A START that races
       the reset is ERROR or accepted and then dropped, never both.
     - ``test=core_reset +blocks=1/2`` and the reset-race tests of the
       top-level testbench (rst_n swept across the START data phase).
     - passing (``make bench``, 48 runs)
   * - R13
     - Two output channels have requantization factors of 0.01 and 0.02 and
       the block input and output scales are equal, so a residual of 50 must
       add 50 to both. The plan rescales the residual by one factor per
       block before the per-channel factor, which adds 50 to one channel and
       100 to the other.
     - serious
     - Already in the specification before the RTL: the residual is
       multiplied by a signed 16-bit ``rm`` per output channel, loaded with
       the project parameters and held in the project partition, so the
       effective residual scale is ``rm * M / 2^S`` per channel.
     - ``model.test_model``, ``ResidualScaleTest``: the case above on the
       model passes 50 on both channels, and a block-wide factor gives 100.
       Every bench run with a residual compares the RTL with the model,
       whose cases draw ``rm`` per channel.
     - passing (``model.test_model``)
   * - R14
     - START toggles at an ``hclk`` edge and ``hresetn`` is low at the next
       edge, so the configuration registers return to their reset values
       while the core's synchronizer still carries START. The core copies an
       unsynchronized mix of old and reset values, for example a width of
       96 taken as 32, which passes the shape check, and the DMA is left
       with beats that are never taken.
     - serious
     - An accepted START loads transfer registers, which have no reset, and
       the core copies from them. An AHB reset alone leaves them unchanged.
     - Reset-race tests of the top-level testbench (``hresetn`` on the edge
       after the START data phase, block compared with the model).
     - passing (``make bench``, 48 runs)
   * - R15
     - The block-done toggle is 1, ``hresetn`` is low, and ``rst_n`` falls in
       its last ``hclk`` cycle. The core, seeing both domains in reset,
       clears the toggle; the change leaves the ``hclk`` synchronizer after
       the AHB block has left reset and is taken as a block-done. In the
       other order a START toggle cleared as the core leaves reset is taken
       as a START.
     - serious
     - Each receiver discards toggle edges in a settling window around the
       resets: the ``hclk`` side while it sees the core in reset and four
       cycles after, and four cycles after its own reset; the core for
       twelve cycles after its own reset while the AHB reset is seen. The
       windows and their margins are given in the Fatwood-IRE
       specification, section "Clocks, resets and crossings".
     - Reset-race tests of the top-level testbench (overlapping resets with
       swept offsets, both orders).
     - passing (``make bench``, 48 runs)

   * - R16
     - Raised by the first clock tree of the first full pass. With RVT
       ``BUFx12``, as the plan has it, the slice's flops saw 301 to 383 ps of
       insertion at placement and a memory clock pin 448 ps, against 280 ps
       inside a partition. The tree builder also put the memories on a tree of
       their own.
     - moderate
     - Decided: the clock tree is built of LVT ``BUFx12`` and every other
       cell starts in RVT. The RVT tree cannot meet the 280 ps partition
       budget, and the LVT buffers are a small share of the cells. On the
       routed layouts of the first full pass the shares were LVT 13.8% and
       SLVT 10.1% in the slice (commit c406ab1), 16.8% and 14.1% in the
       project (commit e2eb799) and 19.2% and 2.2% in the top (commit
       66a0322), against the 25% SLVT limit. The clock cells are under 1.2%
       of the cells at every level. The memories' clock pins get buffers of
       their own beside the register leaves.
     - Flat timing of the routed levels (``make flat-timing``), which
       measures insertion and skew at every flop and memory clock pin, and
       the targets check (``make targets``), which measures the SLVT share.
     - decided; insertion and skew open until the closure layouts pass flat
       timing

   * - R17
     - Raised by the review of the Revision A1 section, like R18 to R29. A
       fill word for bank 1 waits on ``slot_busy`` while a window read of
       banks 0 to 2 meets it at ``window_columns`` = 3. Neither is granted,
       and if ``slot_busy`` waits for the depthwise the slice deadlocks.
     - moderate as raised, does not occur in A0
     - None to the rule. ``slot_busy`` is ``tile_open & slot_full[fill_slot]``.
       A tile is opened only after the previous one has drained (write and
       skid registers empty), and nothing is loaded while ``fill_wait`` is
       1, so ``fill_valid`` is 0 whenever ``slot_busy`` is 1. The section now
       defines ``slot_busy``, states this, and has the A1 RTL assert it.
     - The assertion in every A1 run, and the A1 test Row-start conflict.
     - passing in ``make bench-a1`` on the A1 patches (RTL only, no A1
       layout yet)
   * - R18
     - "A step needs three columns" let RTL that steps at a count of three
       issue the first step in cycle 5 instead of 4, and a release on the
       edge of a row-start clear was left open. The test placed a fill word
       in each of cycles 1 to 3, which cannot happen, because the first word
       holds the only fill write register until cycle 4.
     - moderate
     - The step condition is given exactly (the count, plus one for a read
       granted in the cycle before, at least three), the clear takes
       priority over a release, and no capture is pending at a row end. The
       test is now three runs with one word first offered in cycle 1, 2 or
       3, each granted in cycle 4.
     - Row-start conflict, in the slice testbench.
     - passing in ``make bench-a1`` on the A1 patches (RTL only, no A1
       layout yet)
   * - R19
     - The A1 cost of up to 384 cycles a tile was set against the
       1,060-cycle margin, which the requirements also charge with the
       conflicts of A0.
     - minor
     - The section quotes the A0 measurement instead (10,005 in the
       workload run). Reading the workload test showed that the figure spans
       a last tile with a pad row (81 pixels instead of 90), so it reads up
       to about 384 cycles low for an inner row. With both, a tile takes
       about 10,800 cycles against 11,300, and the A1 measurement decides.
     - Revision and throughput (``test=workload`` on A1).
     - open: not yet run on A1
   * - R20
     - A START queued while ``BUSY`` would clear the flag about 14 ``clk``
       edges after it was set, so a read after ``BLOCK_DONE`` could return
       0 and the flag could read 1 while ``PENDING`` is 1.
     - moderate as raised, does not occur in A0
     - None needed. The AHB block answers START with ERROR while the start
       toggle differs from the synchronized finish toggle or ack toggle
       (``PENDING`` or ``BUSY``), as the Fatwood-IRE interface
       specification, section Responses, gives, so no START is queued. The
       section now says so, and the 20 ns level stands outside a core reset.
     - ``test=ahb_errors`` (START while ``BUSY`` and while ``PENDING``) for
       A0, not run again for this review. Flag across two blocks for A1.
     - passing in ``make bench-a1`` on the A1 patches (RTL only, no A1
       layout yet)
   * - R21
     - The project test drove the block-start port in the cycle whose ending
       edge registers a saturating value. The project's input register
       delays it, so the clear lands one edge after the set and the flag
       reads 0 whichever has priority.
     - moderate
     - The port is pulsed one cycle earlier, so that the registered
       block-start is high in that cycle, and the flag must be 0 after the
       edge.
     - Saturation on the last beat, its project testbench part.
     - passing in ``make bench-a1`` on the A1 patches (RTL only, no A1
       layout yet)
   * - R22
     - ``rst_n`` falls with the flag at 0, and a saturating value registered
       just before the project's reset sets it for one ``clk`` cycle, which
       the synchronizer may pass before ``CORE_RESET`` reads 1. The reset
       tests did not require the flag to be 1 first, so a flag without reset
       could pass them, and an ``hresetn`` released before the first
       saturation had crossed would fail a correct design. The overlap order
       was not given.
     - moderate
     - Reads before the first read that returns ``CORE_RESET`` = 1 may
       return either value, and the claim of no missed change is limited to
       outside a core reset. The 0 after the release holds from the
       ``CORE_RESET`` timing and the shortest ``rst_n`` of the Fatwood-IRE
       interface specification, sections Status and Resets, which the
       section now cites. Each reset case first reads ``SATURATED`` = 1, the
       core reset uses the shortest ``rst_n`` with a read in every cycle
       across the release, and both overlap orders are run.
     - Flag across resets, in the top-level testbench.
     - passing in ``make bench-a1`` on the A1 patches (RTL only, no A1
       layout yet)
   * - R23
     - The bound of five ``hclk`` cycles from ``BUSY`` to the clear, and
       the flag crossing no later than block done, held only at 1.12 GHz
       and 400 MHz. At a ``clk`` of 1.0 GHz the bound is six cycles, and
       below 224 MHz ``hclk`` the flag can cross after block done.
     - moderate
     - The clear is given in edges, the bound as ``1 + ceil(11 x Tclk /
       Thclk)`` ``hclk`` cycles (five at the nominal clocks), and the
       block-done order as holding while five ``clk`` periods are at least
       one ``hclk`` period.
     - Flag across two blocks, at the nominal clocks.
     - passing in ``make bench-a1`` on the A1 patches (RTL only, no A1
       layout yet)
   * - R24
     - The latency rule counts from the ``clk`` edge that changes the flag,
       which a top-level testbench cannot see at the ports, and
       ``ire_ahb_tb``, where ``st_spare`` can be driven, ties it low.
     - moderate
     - The latency test runs in ``ire_ahb_tb`` with ``st_spare`` driven from
       a register on an asynchronous clock at several phases, and the
       top-level testbench does not check the latency read by read.
     - Synchronizer latency, in ``ire_ahb_tb``.
     - passing in ``make bench-a1`` on the A1 patches (RTL only, no A1
       layout yet)
   * - R25
     - The new crossing through ``st_spare`` had no max-delay bound and no
       crossing entry, and ``st_spare`` was constant in A0, so an ECO route
       through spare buffers longer than an ``hclk`` period would break the
       latency rule without a sign-off check.
     - moderate
     - The A1 top constraints bound the path by one ``clk`` period
       (892.8 ps) with a written reason, as for the other crossings from
       ``clk`` to ``hclk``, and the A1 sign-off configuration of the top
       lists the synchronizer under its crossings.
     - A1 sign-off of ``ire_top``.
     - open: A1 constraints not yet written
   * - R26
     - "STATUS with the block still running" compared bit 4 with the
       model's flag, but a read made before the first saturating output is
       requantized returns 0 on a correct design. "STATUS after the
       interrupted block" is read after the block has finished and is not
       affected.
     - moderate
     - The model reports the first saturating beat. The check expects 0
       before that output is requantized, 1 from the fourth ``hclk`` edge
       after its beat is taken, and either value in between.
     - That check of ``test=ahb_reset``, changed for A1.
     - passing in ``make bench-a1`` on the A1 patches (RTL only, no A1
       layout yet)
   * - R27
     - The section said ``SATURATED`` has no meaning while ``SHAPE_ERROR``
       is 1, while its test required it to read 1 after a rejected START.
     - moderate
     - A START rejected for its shape starts no block, so the flag keeps the
       previous block's value. The test stands, and the point is listed for
       the customer to agree to.
     - Outputs at the bound.
     - passing in ``make bench-a1`` on the A1 patches (RTL only, no A1
       layout yet)
   * - R28
     - The requirements list two changes, but A1 also changes ``ID`` from
       0x49524530 to 0x49524531, so A0 software that compares the whole word
       rejects A1.
     - moderate
     - Kept, because A0 reads ``STATUS`` bit 4 as 0, which on A1 would mean
       that no output saturated, so software must tell the revisions apart.
       The section names it a third metal edit and lists it for the customer
       to agree to.
     - Revision and throughput.
     - test passing in ``make bench-a1``; customer agreement open
   * - R29
     - The section said the model returns only clamped values, yet quoted
       14 to 461 saturating outputs a case, and an output equal to ``hi_p``
       cannot be told from a clamped one.
     - minor
     - The counts were made again from the model's project accumulators
       requantized without the clamp, which gives 14 to 461 (and 3 to 37
       outputs a case that equal a bound without saturating), and the
       section says how. For A1 the model reports the flag and the first
       saturating beat of each case.
     - Every A1 test of the flag, through the model.
     - passing: the model's ``revision`` option reports the flag and the
       first saturating beat (``make bench-a1``)

Also checked and found sound were the memory depths at ``Ce = 128`` and
``Cin = 32``, the single-port access rates, the inner-tile cadence, the
broadcast latency and its credit loop, the absence of a circular wait between
input slots, banks, staging and ``out_ready``, the one-cycle paths at the
distances of the floorplan, the port budgets, the insertion split, spare
coverage and the A1 slice change from spares.
