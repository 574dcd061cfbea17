..
   ===========================================================================
   design_review.rst -- faults found in the plan and their cover
   ===========================================================================

===========================================
Froe-TCD Trellis Decoder: Design Review
===========================================

1. Findings
===========

The plan was read for faults before design work, from the requirements and
the plan alone, again later for the cases R9 to R12, and before release
1.3 for the two core clock grades (rows J1 to J5), for the timing
stages of release 2.0 (rows L1 to L3), and for the power recovery of
release 2.1 (rows N1 to N5). Each row
below gives the failing case that was worked through, its severity, the fix
that the design plan now carries, and the test or run that covers it. The
test names are the testbench runs of the test plan, section 4.

======  ========  ================================================================  ==============================================================  ==================================================
Row     Severity  Failing case                                                      Fix                                                             Covered by
======  ========  ================================================================  ==============================================================  ==================================================
R1      high      Blocks come 102.4 core cycles apart, so a stamp taken from the    One time base per run; block ``k`` starts its output at ``R0 +  ``workload`` over 44 blocks with ``rx_clk`` at
                  synchronized count at each block's arrival moves by one count     96k``. The read side checks only tags.                          8.001 ns, ``latency_spread_cycles`` = 0
                  within a few blocks, and an exact check of consecutive stamps
                  ends normal runs.
R2      high      An ``rx_rst_n`` that also cleared the count left blocks in        The count is cleared only by ``core_rst_n`` through its own     ``resets`` (``rx_rst_n`` alone, latency before and
                  flight with stamps far ahead of it, and the read side then gave   synchronizer on ``rx_clk``. Nothing is stamped until the count  after), four-state reset check
                  stale slots as valid.                                             has been seen to advance. The read side rejoins at the next
                                                                                    block start with the old latency.
R3      high      A programmable block length let block ``k+4`` overwrite block     Block length fixed at 96 decided symbols; only ``W`` and ``T``  ``config`` at ``W = T = 0`` and ``W = T = 16``,
                  ``k``'s slot before it was read (``W = T = 8`` with 48 or 64      (0 to 16) are programmable; slot margin derived for every       write of 17 refused
                  decided), and a length of 100 did not fit a slot.                 setting (195 ns at ``W = T = 0``).
R4      medium    ``W`` or ``T`` changed at a block boundary overran an engine and  ``W`` and ``T`` take effect only at a run start, and each       ``config`` (``W``, ``T`` changed with a restart)
                  let one block's traceback count with a newer tail length.         engine keeps them per sample-buffer half.
R5      medium    One shared ``win_first`` restarted the engine that was still      Each engine has its own ``win_valid`` and ``win_first``.        ``workload`` (every block decided against the
                  receiving decided samples of the previous block.                                                                                  model)
R6      high      The rotated sample buffer's Metal4 supply pins ran parallel to    Stacked vias from TopMetal1 reach the rotated macro; the        engine floorplan run, ``check_power_grid``,
                  the Metal5 straps and stayed unconnected, and the macro covered   buffer sits 20 um in at the north end and every port is on the  floorplan check script
                  most of the east edge where the ports must go.                    south 170 um of the east edge.
R7      medium    Two reorder macros stacked at the spine's centre covered the      Reorder macros north and south of the centre band; spine        top floorplan and placement run, layout picture
                  east engines' port stretch, and a 300 um spine was 65% full.      widened to about 360 um.
R8      medium    The locked cell ceilings are twice the estimates, and no          Ceilings kept; first synthesis measured against the estimates,  first synthesis cell count in the run records;
                  sign-off figure holds the flat insertion delay and skew.          ``TAPS`` set to come nearest; a project script measures flat    flat clock script
                                                                                    insertion and skew.
R9      high      After a restart or a short gap the old block still ran in its     Every run end takes ``ctl_enable`` low and the engines drop     ``restarts`` and ``gaps`` at every phase of a
                  engine, the new block started about 244 cycles late, and the      all work; the tag carries a run parity bit.                     block period
                  slot still held an old block whose 4-bit tag matched.
R10     medium    A stamp measured at a moving phase gave 544 cycles in one run     The time base is measured eight cycles after the run's first    ``restarts`` (latency compared across runs at many
                  and 545 in the next, so PTP timestamps were 8 ns off until the    low ``ffe_valid`` cycle, away from any count transition.        phases)
                  next restart, while a spread measured within one run was 0.
R11     high      One missing sample looked like the normal idle cycle, so the run  Two low ``ffe_valid`` cycles in a run within ``G`` edges (11    ``gaps`` (one missing sample at every phase),
                  went on one sample late with no error. Where the sample was       at divider 15, 4 at 13) are a gap; legal traffic has them 15    ``startloss`` (quiet periods ending 1 to 3 edges
                  among the run's first ones and the run began just after a legal   to 17 or 5 or 6 apart. Every low loads the window, also before  after a legal low, one sample lost at each of the
                  low, that low lay outside the window and no gap was seen.         a run, and a run starts only once the window has closed.        first positions)
R12     medium    Tap words written with pauses reached an engine at its            Taps are written into shadow registers and committed at once;   ``config`` (taps written with pauses across block
                  ``win_first`` half updated, mixing old and new taps in a block.   blocks take the committed set at their start.                   starts, then committed)
======  ========  ================================================================  ==============================================================  ==================================================

The first full layout was read again for the findings F1 to F9 below.

======  ========  ================================================================  ==============================================================  ==================================================
Row     Severity  Failing case                                                      Fix                                                             Covered by
======  ========  ================================================================  ==============================================================  ==================================================
F1      medium    The engine outline was sized for 18% cell growth after scan; the  The floorplan applies the measured growth of 1.098 and rounds   ``check-floorplan-final`` (routed utilization 54
                  routed cells grew 10%, so the engine sat at 51.6% utilization     the core to the nearest row: 1320.00 x 827.82 um, the top die   within 0.5, outline goal); seen to fail on the
                  against 54%.                                                      3065.76 x 1753.92 um.                                           first layout
F2      high      The engine had no bench of its own, so its mutants were judged    A self-checking bench at the engine's ports, driven by the      engine bench, ten runs; mutants from ``--only
                  at the chip's ports, where some engine outputs never show.        model's per-block data, checks decisions, ``sts_overrun``       mutants``
                                                                                    cycle by cycle, every protocol case and the asynchronous
                                                                                    reset.
F3      low       ``sts_busy`` drove nothing at the top, so its logic and output    The port and its two registers were removed from the engine.    engine bench; four-state reset checks
                  buffers served no function in any engine.
F4      low       Flat timing found 37 drivers with open outputs: buffers that      Scan stitching removes the old driver of each scan output and   open-output count on the routed layouts: 37
                  synthesis put between a tie cell and each scan output, which      walks back while nets stay unloaded; port nets are kept out of  before, 0 after; flat timing
                  scan stitching left unloaded.                                     repair.
F5      medium    The top's VSS drop was 0.825% against 0.486% for VDD: the IR      Each tap is drawn exactly as wide as its strap.                 sign-off ir; ``check-ir-top`` fails a tap under a
                  solver joined the edge nodes of each 10 um tap only to each                                                                       quarter of the mean
                  other, so the south VSS taps carried no current.
F6      medium    Flat timing read the kit's Liberty (0.1.4) and sign-off the flow  The kit's files at every corner for every timing run, named in  sign-off slack; flat timing; Liberty record in
                  platform's copy (0.1.3), whose pin capacitance ranges are         the sign-off configuration.                                     ``runs/``
                  collapsed; setup read 150 ps apart.
F7      low       The coverage exclusion of the residue gave its reason as a        The branch and its exclusion were removed.                      coverage at the top; bench runs
                  folded sum of at most 3; it is at most 5, and the branch
                  ``folded >= 6`` could never be taken.
F8      low       The run records gave the ``rx_clk`` chain 126 and 108             The chain plan is derived in the specification, section 9, and  floorplan check; scan shift check
                  flip-flops.                                                       the record corrected from the layout: 108.
F9      low       Two behavioural models of ``sg13g2_slgcp_1`` existed, and the     One model is kept; the bench's runs also run on the team's      ``bench-sim``; bench-on-simulator record
                  bench ran only in Verilator.                                      simulator.
======  ========  ================================================================  ==============================================================  ==================================================

The final layouts were read again for the points C1 to C4 below.

======  ========  ================================================================  ==============================================================  ==================================================
Row     Severity  Failing case                                                      Fix                                                             Covered by
======  ========  ================================================================  ==============================================================  ==================================================
C1      low       The engine's clock trunk check failed: the router drew the first  The root buffer is moved to the pin's row at the core's east    ``check-trunk-engine``; seen to fail on the second
                  15.54 um of the core_clk port net at the default width, since     edge, so only the 0.84 um pin access is at the default width.   pass
                  the root buffer stood 15 um from the pin.
C2      medium    The engine's timing views came from the flow's nominal            Each corner's view is written in a session of its own from      ``check-views-liberty``, within 4.9 ps
                  extraction and were up to 239 ps off flat timing at the slow      that corner's parasitics of a parasitics-only sign-off run.
                  corner.
C3      medium    The top's sign-off configuration named no cell Liberty, so the    ``[[corner]]`` entries name the kit's files, as in the          top sign-off slack equal to the flat check (+0.281
                  top's cells were timed on the platform's copy, 0.235 ns more      engine's configuration.                                         ns)
                  optimistic on its worst path than the flat check.
C4      low       Sign-off's antenna check cannot see nets that cross the engines'  The kit's antenna deck, made to count no diode on a judged      ``check-antenna-top``; seen to fail without the
                  edges, because the engine abstract has no diffusion.              net, runs on the top's GDS.                                     antenna diodes
======  ========  ================================================================  ==============================================================  ==================================================

Release 1.1 prepares the block for changes on metal alone (specification,
section 10). The plan's section on those changes was read for faults from
the requirements, the plan and release 1.0, and gave the rows E1 to E5.

======  ========  ================================================================  ==============================================================  ==================================================
Row     Severity  Failing case                                                      Fix                                                             Covered by
======  ========  ================================================================  ==============================================================  ==================================================
E1      high      A fix that needs a register takes a spare flip-flop, which with   Each spare flip-flop is a scan flop clocked from its region's   check-spares (each spare flop on a tree leaf that
                  its clock tied low needs a new core_clk leaf, and the nearest     tree (core_clk in the engine and up the spine, rx_clk beside    drives at most 7 of 8, and on a chain);
                  leaf already drives up to 8 sinks, the kit's fanout limit. A      the output stage) and stitched into a chain of that clock,      check-scan: the engine's 4 chains and the chip's
                  flop on no chain also loses full scan, and a dont_touch flop      with its data tied. It is not dont_touch. Every clock leaf      21, 0 bits wrong
                  stops the tree builder.                                           takes at most 7 sinks.
E2      high      An antenna repair in a later metal change would add diodes,       Two sg13g2_antennanp in every group, and 32 more in clusters    check-spares (diodes per group and cluster); the
                  which change base layers, so the change would no longer be        of four beside the top's channel and spine nets, all on ties    later change's [frozen] and antenna checks
                  metal-only.                                                       of their own. The later change is judged by sign-off's
                                                                                    [frozen] check with base_layers kept.
E3      medium    A register added next to its source misses hold at the fast       Two sg13g2_dlygate4sd3_1 and one sg13g2_buf_4 in every group,   check-spares (cells per group); the later change's
                  corner, and one buffer per group cannot repair it on metal.       kept out of repair.                                             fast-corner hold
E4      high      Synthesis folds the metal revision ties into constants and        The tie pairs and the buffer each bit feeds are instantiated    make revision-trial: bit 0 moved to its tie-high
                  removes the unused tie, so a new metal layer would change         in tcd_metal_revision and kept dont_touch in synthesis and      changes layer 10/0 (Metal2) alone, 3 polygons; the
                  nothing.                                                          layout; a hand-drawn Via1 and Metal2 bridge joins the buffer    configuration run on the edited netlist reads
                                                                                    to one tie.                                                     0x0101; sign-off LVS of the edited layout passes
E5      high      With test_mode at 1 the reorder macros' BIST gate opens and the   Mode capture (test_mode 1, scan_en 0, mbist_en 0, both clocks   sign-off crossings and slack in capture at both
                  reset bypass drives the rx_clk count and the engines' registers   40 ns) at both levels, with crossing entries of its own whose   levels (top setup +0.835 ns under its 7.5 ns
                  from the core_rst_n port; the crossing entries named only func    reasons hold in capture. The locked 40 ns clock entries bind    bound, hold +0.108 ns; engine recovery +3.772 ns,
                  and bist, and their reasons were false in capture.                shift and capture.                                              hold +0.114 ns)
======  ========  ================================================================  ==============================================================  ==================================================

Release 1.0 as handed over was read again for the faults G1 to G5, and G6
was found on the release 1.1 layouts.

======  ========  ================================================================  ==============================================================  ==================================================
Row     Severity  Failing case                                                      Fix                                                             Covered by
======  ========  ================================================================  ==============================================================  ==================================================
G1      low       The README said release 1.0 was tagged v1.0, but the tag was      Each release is named by its commit in the README, and no tag   README; a fresh clone of main
                  made only in a working copy, and a fresh clone of main shows no   is claimed. Release 1.0 is commit 64a0833.
                  tag.
G2      medium    The engine's east VSS strap at x = 1313.64 um carried 0.0001 mA   The grid script removes the rows east of the sample buffer      check-ir-engine: release 1.0 fails at 0.0% on that
                  against about 0.48 mA for its neighbours. All 94 TopVia1 stacks   before the grid is built. The strap and its pin are gone, and   pin; release 1.1 VDD 37 pins at 42.0% to 142.5% of
                  reached Metal1, but on rails east of the sample buffer under its  the VDD strap ends at the last row that takes cells; the        the mean, VSS 36 pins at 52.6% to 143.9%;
                  halo, which take no cell. The rows there were left by cut_rows,   outline compare accepts these two supply changes by reason.     check-views-outline
                  no VSS strap crossed them, and the grid generator fed them with   The engine's current-density check gains a share rule: each
                  a minimum-width strap and pin of its own. The VDD strap at x =    supply pin carries 25% to 200% of its rail's mean.
                  1308 had 93 such stacks too.
G3      medium    The views' SDC sourced the sign-off environment's helper for the  Each view SDC carries each corner's reference register and its  check-views-liberty reads every view SDC of every
                  mean clock arrival by an absolute path on this machine, which     early and late arrival in a table, chosen by view_corner, in    mode at every corner in a session where sourcing
                  the chip's timer does not have.                                   place of the helper. It names its generator.                    anything under /opt/signoff fails; seen to fail on
                                                                                                                                                    an SDC that still sources it
G4      low       Repair put two sg13g2_buf_16 on test_mode for a -0.09 ns miss     The flow SDC counts the static inputs' latest arrival from the  layout of commit fdf899c: no sg13g2_buf_16 on
                  that only the flow saw: the flow timed test_mode into the         clock edge at the pin, and does not time test_mode's own        test_mode's tree (release 1.0: two); its 13
                  engines' reset pins under a bound that ignores clock latency,     paths, which no mode has. The inputs stay free for the paths    buffers, the largest an sg13g2_buf_8, are mostly
                  with the reference register's latency counted into the input      through the muxes they select.                                  load and slew repair; no engine core_rst_n pin
                  delay. Sign-off holds test_mode constant in every mode.                                                                           among the flow's misses
G5      high      No mode timed a scan capture cycle, so hold on paths that exist   Mode capture at both levels, closed at every corner (rows E5    sign-off slack in capture: top setup +0.835 ns
                  only with test_mode at 1 (the reset bypass, the clock gates'      and runs/release_1_1.rst).                                      (output_start[1] to u_reorder_read.index[0], under
                  test enables, the BIST gate of the reorder macros) was never                                                                      its 7.5 ns bound), hold +0.108 ns
                  checked.                                                                                                                          (u_reorder_write.write_data[15] to u_reorder_ram0
                                                                                                                                                    A_DIN[15]), recovery +2.104 ns; engine hold +0.114
                                                                                                                                                    ns, recovery +3.772 ns
G6      medium    Found while laying out release 1.1: sign-off's antenna check      A diode (sg13g2_antennanp) on every engine input, 153 in each   sign-off antenna at the top: 0 violations;
                  read 203 against the limit of 200 on Metal4 for a top wire into   engine, so the abstract shows 2.0 um2 of diffusion at each      check-antenna-top
                  u_engine3/ctl_taps[9], which the flow's check passed. The top's   input pin. The top's last routing round also repairs every net
                  diode beside the pin joined the wire on Metal5 alone, and the     within 20% of the limit.
                  abstract showed only a drive-1 buffer's gate (0.18 um2) behind
                  the pin.
H1      medium    The engines' mbist_en pins are driven by bist_mode, a core_clk    Closed in release 1.3: the engine registers mbist_en in one     Closed, clean run of release 1.3: engine sign-off
                  register of the BIST controller, and inside the engine the pin    flip-flop, reset to 0, and every use takes that copy. The       times the pin at its budget (+1.563 ns setup,
                  gated the control's output enable, a core_clk path into run,      engine holds the pin in no mode and times it with 60% of the    +0.229 ns hold); top sign-off times bist_mode to
                  block_arrival, block_start and issue_index. The engine held       period left to the top. The top times bist_mode to each engine  the pins through the views (+2.940 ns, +0.792 ns);
                  mbist_en constant in every mode, and the top bounded the pins at  pin through the engine's timing view, with no exception.        flat check +2.941 ns and +0.792 ns; Froe-TCD
                  7.5 ns without clock latency and dropped their hold, so neither                                                                   Release 1.3: Records, section 3
                  level timed the path. Only the flat check timed it whole: +0.064
                  ns on release 1.1 (bist, slow, u_engine0 issue_index[3]).
H2      low       The runs table's last flat row gave +0.099 ns, the func figure    Each flat row names its layouts and run and gives the func      Froe-TCD Runs: Summary, sections 1 and 2
                  of the release run, while the release's flat figure was +0.064    figure, as the table's other rows do; a table under it gives
                  ns (bist), and no flat row said which layouts it read.            the worst over every mode with its mode.
J1      high      The gap rule counted 11 core edges, so no run survived at 6.5     The CLOCK register (0x008) gives the divider of the 2 GHz       chip bench run divider=13,15 (workload, windows,
                  ns. At that clock 3 core cycles in 16 carry no sample and legal   synthesizer, 15 or 13, reset 15, taken when a run starts. It    config, resets and gaps at both dividers) and the
                  low ffe_valid cycles are 5 or 6 edges apart, so the second low    selects a gap window of 11 or 4 edges and the time base's       gaps run; a copy with the 11-edge window at
                  of every run fell inside the 11-edge window and ended it with     sampling step (interface specification, sections 3, 4.3 and     divider 13 fails the run at both periods; the
                  ERRORS.GAP before its run flag rose. Every period under 7.33 ns   8.7; design plan, section 4.2).                                 bench passes with +period_ns at 7.5 and at 6.5 ns
                  failed.
J2      high      At W = T = 0 and 6.5 ns, block 4's traceback rewrote the last     Every traceback starts 387 cycles after the engine's            chip bench windows case (W = T = 0, then W = 0, T
                  entries of reorder slot 0 about 53 ns before block 0 read them,   win_first, the start that W = T = 16 gives: the best-state      = 16) at both dividers; engine bench runs short,
                  so the tag check ended the output about 5 us into every run. W =  search runs when the forward pass ends and the reads wait a     tail and warmup; the release 1.1 engine fails
                  8, T = 0 and W = 0, T = 3 failed too.                             further 3 x (32 - W - T) cycles. The slot margin is at least    windows at divider 13 and the three engine runs
                                                                                    +456 ns (6.5 ns, W = 16, T = 0) and the latency margin at
                                                                                    least +165.5 ns (7.5 ns, W = 0, T = 16), so 544 cycles hold
                                                                                    with no spread (design plan, sections 5.3 and 5.5).
J3      medium    With the sampling step of divider 15, a 7.0 ns clock would        The design supports the dividers 15 and 13 only, and CLOCK      config run (writes of 14, 12 and 0 refused with
                  sample the synchronized receive count within 1 ns of the receive  refuses any other value with code 3. Each divider has its own   code 3, the run's divider read back); workload at
                  edge at which it changes, so R0 and the latency would vary by     sampling step: edge L + 5 (3.5 to 4 ns after the receive edge)  both dividers with latency 544 and spread 0
                  one cycle from run to run while LATENCY reads 544.                at 15 and L - 1 (3.5 to 5 ns after it, 3.0 ns or more before
                                                                                    the next) at 13. The count's path into its synchronizer is
                                                                                    bounded to 2.0 ns.
J4      medium    The engine bench lowered mbist_en after a failing read and        Strobes act, and the fail flags clear, from the second edge     engine bench bist run: nothing acts at the first
                  expected mbist_fail at 0 from the next edge, while the            after mbist_en changes (interface specification, section 9.4).  edge after a change and both act at the second; an
                  registered enable still held 1 at that edge and cleared the flag  The engine's model and bench follow that rule, and the BIST     engine without the register fails it at edge 2596
                  one edge later.                                                   controller waits more than two cycles after bist_mode rises
                                                                                    before its first access.
J5      low       The top dropped hold to u_engine*/core_rst_n and the engine       The engine times its core_rst_n port as a core_clk input with   both levels' sign-off with no exception on the
                  dropped hold from its core_rst_n port, so the release edge from   half the period left to the top, with no exception, and its     pin, clean run of release 1.3: engine recovery
                  the top's synchronizer into the engines' registers was checked    timing views carry the recovery and removal checks as setup     +1.347 ns, removal +0.106 ns; top through the
                  for removal only by the flat script (+0.108 ns at 1.2).           and hold arcs of the pin, which the top's sign-off times        engine's views +1.465 ns (setup arc) and +0.859 ns
                                                                                    (design plan, section 2.2).                                     (hold arc); flat check +1.466 ns and +0.859 ns;
                                                                                                                                                    Froe-TCD Release 1.3: Records, section 3
L1      medium    A commit in mid-stream changes the pending taps at ``c+5``, and   Closed in release 2.0: the slicer keeps its own copy of the     chip bench ``config`` run at both dividers
                  block k+1 takes them at its start at ``c+20`` through the         taps, loaded from the pending set at every block start, the     (commits in mid-stream, ``W`` = 0), RTL and both
                  block-start select in the window unit. A copy justified only at   edge at which the window unit loads ``ctl_taps``, and a         final netlists; Froe-TCD Release 2.0: Records,
                  run start keeps the run's first taps, so block k+2's seed is      block's first sample takes the pending set directly. The        section 2
                  sliced with old taps and at ``W`` = 0 the decisions leave the     specification argues it block by block (section 4.4).
                  model. Loading it at the commit slices block k's last samples
                  with new taps.
L2      medium    ``output_start`` is already a flop. The failing endpoints         Closed in release 2.0: ``R0`` is taken into                     top sign-off ``crossings`` (13 of 13) and
                  (``block``, ``index``, ``running``) sit behind the read side's    ``u_reorder_read.held_start`` on ``rx_clk`` while the           ``slack`` in func, shift, bist and capture; chip
                  18-bit distance, wrap, phase and hit compare, all under the 6.5   synchronized run flag is low and held while it is high, so the  bench ``resets`` run (rejoin); Froe-TCD Release
                  ns crossing bound. A second core flop removes only wire. Capture  seek is an 8 ns ``rx_clk`` path, no receive cycle is added,     2.0: Records, section 2
                  has the same path: +0.835 ns at 7.5 ns in 1.1, so about -0.165    and the crossing entries name the new register (specification,
                  ns at 6.5 ns.                                                     section 4.6).
L3      medium    ``mbist_en`` falls at ``b``. The controller lowers ``bist_mode``  Closed in release 2.0: the spine stage runs on the              chip bench ``bist`` and ``quiet`` runs, in which a
                  at ``b+2``, which is the gated clock's last edge, so a stage on   free-running ``core_clk`` with the core reset, one copy for     run follows a BIST request, on the RTL, both final
                  that clock holds 1. Each engine's copy stays 1 and ignores every  each engine and collar. BIST exit followed by a run is derived  netlists and the whole-chip netlist runs; Froe-TCD
                  block of the next run, the reorder macros stay on their BIST      again (specification, section 6): every copy of the mode is     Release 2.0: Records, section 2
                  ports, and the read side reports ``ERRORS.TAG`` with              low by ``b+5`` and the next run reaches an engine at ``b+19``
                  ``pcs_valid`` low until a core reset.                             or later.
N1      high      The spine stage reloads unchanged values in func, so a            Closed in release 2.1: the spine stage, the fail-flag           chip bench ``bist``, ``quiet`` and ``faults`` runs
                  change-based enable would fit it. Its last change is at ``b+3``,  registers and the collars stay on the free-running              and the engine bench ``bist`` run, on the RTL and
                  where it takes the fall of ``bist_mode`` from the controller's    ``core_clk``, and no gate or change-based enable was added on   both final netlists; Froe-TCD Release 2.1:
                  last gated edge. An enable taken from the controller's activity   the BIST path. The collars take the BIST address and data only  Records, section 2
                  is low at ``b+3``, so every copy keeps ``bist_mode`` at 1 and     at edges with the engine's registered mode high, from ``M+2``
                  the next run gets no port B reads. A collar gate enabled by the   to ``b+4``, around every strobe from ``M+11`` to ``E+2``
                  registered ``mbist_en`` shuts from ``b+5``, where the flags must  (specification, section 6).
                  clear.
N2      high      The top is at 26 of 30 mutants with the bench locked. A new       Closed in release 2.1: the top's RTL changed only in            sign-off ``mutants``: top 26/30 and control 20/20
                  gate's test enable tied to 0 shows only in shift, which the       ``REVISION``. The top's goal is met by the engines' savings; a  before and after, with the same survivors (7, 9,
                  bench doesn't run, and a narrowed BIST-path enable only in BIST   top tree without drive-16 cells saved 0.49 mW but lengthened    18, 23); engine 28/30 before and after, control
                  timing, which the bench checks to 3,000 cycles. One such draw     the core reset's path to the outputs and was taken back. Each   17/20 before and 18/20 after; Froe-TCD Release
                  puts the top at 25 of 30.                                         engine RTL change (collar stage, warm-up writes, strobes        2.1: Records, section 3
                                                                                    without reset) was run through the mutant check at both levels
                                                                                    before it was adopted, and the draws are recorded before and
                                                                                    after.
N3      medium    The forward pass holds the branch and ACS units to ``f+387``.     Closed in release 2.1: no gate enable was added. The breakdown  engine bench; chip bench ``workload`` and
                  The traceback starts there, reads both survivor macros in at      shows the forward units' four gates enabled in 31% of cycles,   ``windows`` at both dividers; power breakdown
                  least two cycles of three and, with the decision output, runs up  only in their stage cycles, so they are already shut in the     (``make power-breakdown``), section 1 of Froe-TCD
                  to 87 cycles into the next block. No cycle has the whole engine   idle window. The savings act per access (the warm-up writes,    Release 2.1: Records
                  idle, and only the forward units are idle, about 18% at 6.5 ns    at ``f+5`` to ``f+2+3W``) and per mode (the BIST inputs), each
                  and 5% at 7.5 ns. Gating on the block rhythm would stop the       derived in the specification (sections 4.5 and 6).
                  traceback.
N4      medium    The engine's worst setup path, from stage 3 history to stage 1    Closed in release 2.1: both trees keep 2.0's options. Memory    engine and top sign-off ``slack`` in func, shift,
                  feedback, had +0.125 ns and its reset removal +0.132 ns.          clocks taken one tree stage early were tried on a full engine   bist and capture at every corner; flat check with
                  Separate gates for stages 1 and 3 with trees per gated net can    layout and raised the engine's skew from 0.107 to 0.297 ns,     the engine boundary table; Froe-TCD Release 2.1:
                  put the capture branch 0.13 ns early at the slow corner or late   against its 0.3 ns share, with more delay cells after routing   Records, sections 4 and 5
                  at the fast one. That fails sign-off while the flat skew stays    (213 against 200). A top tree without drive-16 cells doubled
                  far under 0.8 ns.                                                 the top's skew (0.19 to 0.38 ns) and lengthened the reset's
                                                                                    path. Neither was adopted. The loop's worst path has +0.408 ns
                                                                                    and the engine's reset removal +0.105 ns.
N5      low       Idle gating lowers the workload's average power but not the       Closed in release 2.1: the IR and current-density check scales  ``make peak-engine peak-top``,
                  current of a forward pass. Scaled to 1.25 times a lower average,  the run's currents to 1.25 times the peak, the highest power    ``check-ir-engine``, ``check-ir-top``; fault cases
                  the IR check understates the drop during a pass, where 2.0's      over windows of one block period (3,072 ns, stepped by 768      ``peak-faults`` and the IR cases; Froe-TCD: EM and
                  figures left 12.5% margin, not 25%.                               ns), measured on each level's final netlist, and prints it      IR Report
                                                                                    with the average. Drop at peak is judged against 1.25 times
                                                                                    each budget.
======  ========  ================================================================  ==============================================================  ==================================================

2. Checked and Sound
====================

The following were also worked through and found sound: the
forward pass within the engine's block period, survivor port sharing,
reorder port A timing between engines two apart, the engine outline at 54%
and 1.6:1, SRAM read capture after the access time and derates, port paths
of about 1.4 mm through the channels, clock insertion of about 4.2 ns with
derates, the IR and current-density split, and the clocks, uncertainties and
port budgets of the limits.
