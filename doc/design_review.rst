.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

===============
Design Review
===============

1 Method
========

The Iguazu-VGB Design Specification was checked before design work began.
Concrete cases were worked through it step by step, and its budgets were
recomputed: area and pin counts against the floorplan, timing across the
levels and corners, the clock and power plans, and the design's own hazards.
Only faults that could be shown with a failing case were kept, and the plan
was corrected for each one. Findings 1 to 14 come from that check. Findings
15 to 19 were found later by the same method, when the architecture changed.
Findings 20 to 23 come from a reading of the first full pass (R10) and led to
RTL changes after the freeze. The changed sections were then read on their
own with concrete cases, which gave findings 24 to 32.

2 Findings
==========

The following table lists every finding with its failing case, its severity,
the fix made in the plan and what covers it. Testbench runs are named by
their ``+test=`` argument, and protocol models by their file under
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An event granted a macro at P3 in cycle 206 writes back at P7 in
       cycle 210. The drain reads a word of the same macro in cycle 208 and
       writes its clear as a plain write two cycles later, also in 210. The
       write port gets two writes, and either the count or the clear is
       lost.
     - High
     - A clear is a read-modify-write whose result is zero. A grant at P3
       owns the read port at P4 and the write port at P7 of its macro.
     - ``make model`` bank.m. +test=directed (drain against a spilled
       window on one macro)
   * - 2
     - Event A reads word w in cycle 100 and writes 18 at the end of 103.
       Event C reads w in 102, sees 10, and writes 18 instead of 26.
       Forwarding from P7 alone misses reissue distances 2 and 3.
     - High
     - Forward from the write in flight and the last two completed writes.
       The macro model returns old data on a same-edge read and write.
     - ``make model`` bank.m at distances 1, 2 and 3. +test=directed (one hot
       word at each distance)
   * - 3
     - With 100 us windows the NPU holds tready low for 150 us. A tile of
       window n + 1 drains before tiles of window n, and TUSER shows two
       tiles at one position. After 400 us the tags of windows n and n + 4
       alias.
     - High
     - At most two windows hold slots in a partition, and a third window's
       events are dropped and counted. The drain takes the older window
       first, and the merger keeps windows in order across partitions.
     - ``make model`` slot.m with a third window. +test=backpressure
   * - 4
     - Columns of four macros (134.4 um) fill a core of 135 um and wall the
       pin channel off from the centre. About 330 signals must cross each
       channel against about 40 horizontal tracks.
     - High
     - Two rows of four macro pairs on the far edge, each pair facing a
       vertical channel of 16 um that opens toward the centre.
     - First partition placement and global route, with no overflow at the
       channel mouths
   * - 5
     - A trial count of 50,000 cells at two lanes and 30,000 at one makes
       the nearest-to-38,000 rule pick one lane, which halves the hot-stripe
       rate to about 1,000 events per 1,000 cycles.
     - High
     - LANES is chosen between 2 and 4. One lane is used only if a level
       exceeds what sign-off fits on this machine.
     - First synthesis run record, with the cell count and the choice
   * - 6
     - A lane pair at x 64 and 66 needs all eight banks. A raster drain on
       one bank parity then blocks both lanes for about 64 events a tile.
     - Medium
     - Arbitration for each macro port. A window's slots come first from the
       macro half of its tag parity, so the drain and the filling window use
       different macros.
     - +test=workload across a window close, at least 1,990 events per
       1,000 cycles
   * - 7
     - Sensor row 719 at a scale of one half gives y 359.5, and the
       footprint writes row 360, which reaches the NPU. Column 639 sends a
       neighbour copy to stripe 8, or wraps to stripe 0.
     - Medium
     - Row and column masks on every footprint. No neighbour copy past
       stripe 7. Rows 360 to 367 drain as zeros.
     - +test=edges
   * - 8
     - core_rst_n falls 100 ps after edge k. The registered s_evt_tready is
       still high, and a beat is accepted at edge k + 1 while the logic
       resets. An AXI4-Lite write completes as the registers reset, and
       BVALID never rises.
     - Medium
     - Every ready and valid output is forced low by its domain's reset as
       soon as the reset asserts.
     - +test=core_reset, +test=csr_reset (a transfer offered at the first
       edge after assertion and in the first cycle after release)
   * - 9
     - A core reset alone holds the divider flop, so csr_clk stops, runs at
       714 ps, or starts unknown in four-state simulation.
     - Medium
     - The divider is reset only while both resets are asserted, so either
       reset alone leaves csr_clk at 1,428 ps.
     - +test=core_reset (AXI4-Lite polling through a core reset). Four-state
       reset check, which includes csr_clk_out
   * - 10
     - After a core reset in mid-stream at sensor time 5,000,000 us, events
       are timed from a time high of 0 and binned near window 0. The next
       time-high word then steps through about 50,000 empty windows.
     - Medium
     - Sensor time is invalid until the first time-high word, and earlier
       events are dropped and counted in NO_TIME. A jump past more than one
       window end restarts the window at the current time.
     - +test=time, +test=core_reset
   * - 11
     - The macro's view gives 1.345 pJ for every edge on rclk and wclk,
       which is 3.8 mW a macro at half activity and 7.5 mW ungated, against
       the estimate of 2 mW. A grid sized for 2 mW fails static IR.
     - Medium
     - The wrapper gates rclk and wclk by their enables. The grids are sized
       for the view's figure, and the split of 2.0% top and 1.0% partition
       is kept.
     - Sign-off power and IR at each level, with the macro power stated in
       the run record
   * - 12
     - Sixteen positive full-weight events give 127, not 128.
     - Low
     - The clamp is stated once as -128 to +127 eighths.
     - +test=saturation in both directions
   * - 13
     - A change of configuration reaches crop_scale and the window unit at
       different times, so the first events of a window can be scaled with
       the old settings.
     - Low
     - All configuration takes effect for every unit at one window start.
     - +test=config
   * - 14
     - A literal compare of the window end fails when the 34-bit sensor time
       wraps, after about 4.8 hours.
     - Low
     - Window ends are compared by wrap-safe difference.
     - +test=time across the wrap
   * - 15
     - With 100 us windows and the NPU stalled, an idle partition takes
       events of window 4 (tag 0) while tiles of window 0 from a busy
       partition still wait in the merge stages. Two live windows carry
       tag 0, so a tile of window 4 can be merged as window 0.
     - High
     - The top starts window n only when window n - 4 has left the block,
       and holds s_evt_tready low until then.
     - ``make model`` slot.m (the tag hold over five windows).
       +test=backpressure
   * - 16
     - Window n and window n + 1 both touch tile (3, 6). The NPU receives
       the two tiles back to back with only their positions in TUSER and
       cannot tell which window each belongs to or where a tile ends.
     - Medium
     - TUSER carries the window number mod 256 in bits [23:16], and TLAST
       marks the last beat of every tile.
     - +test=random and +test=backpressure (TUSER and TLAST of every tile
       checked against the reference model)
   * - 17
     - With crop_scale ahead of the window unit, the first events of a new
       window are scaled with the previous window's SCALE before the close
       is seen. An event that the old crop puts off the grid is rejected
       before it can close the window.
     - Medium
     - The window unit comes ahead of crop_scale, so each event is scaled
       with its own window's configuration, and an off-grid event can close
       a window.
     - +test=config, +test=edges (an off-grid event that closes a window)
   * - 18
     - Software writes CROP_X and then SCALE. A window start between the two
       writes applies the new crop with the old scale for a whole window of
       up to 10 ms.
     - Medium
     - Staged registers and a COMMIT bit in CTRL. The core takes the whole
       committed set at one window start. A csr reset clears a pending
       commit.
     - +test=config, +test=csr_reset (reset with a commit pending)
   * - 19
     - Weights in eighths have no rounding rule. With ft, fx and fy all 4,
       rounding each of the eight weights on its own gives 3 + 1 + 1 + 1 =
       6 eighths instead of 8, and the RTL and the reference model can round
       differently.
     - Medium
     - The exact split rule of the Interface Specification, section 2.5,
       applied over time, then x, then y, which always sums to 8.
     - +test=random (every bin against the reference model),
       +test=directed (splits at fractions 0, 4, 8 and 15)
   * - 20
     - LANES = 1 and 4 elaborate but do not work: the slot table, crossbar
       and bank pipelines are written for eight banks, and a trial at 4 gave
       23 cells fewer than 2. The requirements accept one to four lanes.
     - Medium
     - Bank decode, slot lookup fields, arbitration onto the macro ports and
       the drain's reads follow each setting's word layout (sections 5.1,
       5.2 and 11). LANES = 2 is proved equal to the frozen RTL.
     - ``make lanes-check`` (twelve runs at LANES = 1 and 4, with
       +test=hotstripe), ``make lanes-eq`` (R11)
   * - 21
     - The NPU learns that window n is complete only when a tile of window
       n + 1 arrives, up to 10 ms later, and never for a window that touched
       no tile.
     - Medium
     - An end mark beat (TUSER bit 15) for every window, in order, once the
       merger has the window's end from all partitions (Interface
       Specification, section 2.7).
     - Every run's scoreboard (each end mark the next window, tiles only of
       the oldest open window), +test=backpressure (270 empty windows, three
       long stalls, numbers past 255), +test=core_reset (reset in mid-drain)
   * - 22
     - The csr_clk divider flop is cleared while both resets are asserted
       and released asynchronously, the only untimed release in the block.
     - Low
     - The divider's reset goes through a synchronizer on core_clk, and the
       flop resets synchronously. csr_clk_out first rises after core_clk
       edge 4.
     - ``make reset-check-rtl`` (first pulse cycle), +test=core_reset and
       +test=csr_reset, sign-off crossings (reset entry)
   * - 23
     - The partitions' st_idle has no consumer at the top, so its cells serve
       nothing, and software cannot tell when the block has drained.
     - Low
     - STATUS.IDLE (section 3.4 of the Interface Specification).
     - Every run (IDLE within 24 cycles of the last transfer), +test=directed
       and +test=drops (IDLE low while work is held)
   * - 24
     - With SPILL 0 the text says that the drain never delays events. At
       LANES = 2 window 0 holds slot 0, window 1 holds none in the
       partition, and window 2 (tag 2) takes slot 1 in the same half, so
       its events meet the drain of slot 0 on the same macros.
     - Medium
     - Section 4.5 of the Interface Specification states when the drain and
       events meet at each setting and the longest wait.
     - +test=directed (windows n and n + 2 under SPILL 0 with a stalled,
       then released NPU)
   * - 25
     - At LANES = 1 the four reads of a row use the same two banks, so an
       event blocked by the drain waits more than the one cycle stated.
     - Low
     - Section 4.5 gives the drain priority, whole-footprint grants and
       the longest waits (4 cycles at LANES = 2 and 4, 64 at 1).
     - +test=directed at LANES = 1 (``make lanes-check``); the wait lengths
       themselves are not checked at the ports
   * - 26
     - A core reset during window 0 is followed by a new window 0, and a
       reset after end mark 255 is followed by end mark 0, so the NPU
       cannot see the cut from the stream.
     - Medium
     - Section 2.7 says that the stream does not show a core reset and that
       the NPU's input must be reset with the block.
     - +test=core_reset (numbers restart at 0, no end mark for cut windows)
   * - 27
     - Two lanes on one bank are said to take two cycles, but at LANES = 2
       events in slots 0 and 8 use two different macros of the bank and go
       in one cycle.
     - Low
     - Section 6 of the Interface Specification gives the per-macro rule.
     - +test=workload (rate 1,996 events a kcycle), +test=hotstripe
   * - 28
     - LANES = 3 is refused at elaboration, while the requirements accept
       one to four lanes.
     - Low
     - Section 11 gives the reason (twelve banks cannot be formed from whole
       bits of the cell position, and 16 macros do not split into 12), and
       the README lists it as a deviation.
     - Elaboration at LANES = 3 stops with an error
   * - 29
     - With one free slot left, a footprint that crosses into two new tiles,
       or two lanes that each need a new tile, leave open which tile gets
       the slot.
     - Low
     - Section 4.4 orders new tiles by lane, then by footprint cell.
     - +test=drops (windows 8 and 9)
   * - 30
     - Window n - 4 is said to leave the block when the merger has its end
       from every partition, when its end mark is sent, and when the packer
       takes the end mark. With the NPU stalled these differ.
     - Low
     - Section 2.4 names the packer's taking of the end mark as the only
       moment.
     - +test=backpressure (tag hold under long stalls)
   * - 31
     - st_idle is defined as no slot in use and no event in flight, while
       STATUS.IDLE also needs no end mark owed, so an empty window's pending
       end mark would read idle.
     - Low
     - st_idle includes the drain's owed beats and end marks (its RTL
       already did), and the port table says so.
     - Every run (IDLE check after the last transfer)
   * - 32
     - The divider's reset is described as the AND of the two active-low
       resets, which would stop csr_clk on either reset alone.
     - Low
     - The text gives the OR of core_rst_n and csr_rst_n, which the RTL
       uses.
     - +test=core_reset and +test=csr_reset (csr_clk_out runs through a
       reset of one domain)
