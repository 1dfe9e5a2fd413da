fde_engine interface
====================

The engine has three interfaces. Windows arrive on a 32-bit bus and symbols
leave on a 40-bit bus, both on the core clock ``clk``. Configuration and
readback travel on a serial register ring that runs on its own clock
``ring_clk`` and passes through every engine of the array. The window inputs
are registered at the port before use, the ring inputs feed the ring's own
registers directly, and every output comes from a register.
The arithmetic behind the ports is given in the fde_engine specification.


Ports
-----

=============== ===== ======= ========== ============= =============================================
port            dir   width   clock      reset value   meaning
=============== ===== ======= ========== ============= =============================================
clk             in    1                                core clock, 1.0 ns
rst_n           in    1       async                    core reset, active low
ring_clk        in    1                                ring clock, 10 ns, asynchronous to ``clk``
ring_rst_n      in    1       async                    ring reset, active low
win_data        in    32      clk                      ``{YQ, YI, XQ, XI}``, 8 bits each, XI in 7:0
win_valid       in    1       clk                      sample valid
win_start       in    1       clk                      first sample of a window
sym_data        out   40      clk        0             ``{YQ, YI, XQ, XI}``, 10 bits each, XI in 9:0
sym_valid       out   1       clk        0             symbol pair valid
ring_in_data    in    1       ring_clk                 ring serial data
ring_in_cmd     in    2       ring_clk                 ring command
ring_out_data   out   1       ring_clk   0             ring serial data to the next engine
ring_out_cmd    out   2       ring_clk   0 (idle)      ring command to the next engine
scan_en         in    1                                scan shift enable
test_mode       in    1                                test mode, bypasses the reset synchronizers
scan_in         in    16                               scan chain inputs
scan_out        out   16                 see below     scan chain outputs
=============== ===== ======= ========== ============= =============================================

The output reset values apply from the third rising edge of the output's
clock after its domain's reset pin falls, and hold until the first transfer
after the release. Up to that edge the outputs go on as in operation, so
``ring_out_cmd`` passes from a command straight to idle. A reset pulse must
last at least three periods of its clock, with the clock running. ``scan_out`` is tied to zero in the RTL and driven by the
last flop of each chain once scan is inserted. In the functional mode
``scan_en`` and ``test_mode`` must be low.


Window input
------------

A window is 64 samples, each presented for one cycle with ``win_valid`` high,
the first of them with ``win_start`` high. Sample ``n`` carries both
polarizations as 8-bit I/Q. The window ends (cycle ``E``) with its 64th
sample, and its slot in the schedule program starts 7 cycles later. The
window period ``P`` is the shortest start-to-start spacing that the engine
accepts without gaps. It is the period of the schedule program, 312 cycles
in the six-lane design, and the specification gives it with its target under
Window period and latency.

A ``win_start`` in cycle ``t`` is accepted when the engine is ready and
``t >= E_prev + P - 63``, where ``E_prev`` is the end of the previous complete
window since the last core reset. A window that is not accepted is dropped
whole: its samples are ignored up to the next ``win_start``. The engine has
no ready output and no back-pressure, so the distributor must keep to the
spacing.

======================================================== ==================================================
case                                                     outcome
======================================================== ==================================================
``win_valid`` low inside a window                        the window pauses, samples keep their order
``win_valid`` high with no window in progress            the sample is ignored
``win_start`` with ``win_valid`` low                     ignored
``win_start`` inside a window (samples 1 to 63 taken)    the partial window is dropped, and a new window
                                                         starts with this sample, which is accepted
                                                         whenever the engine is ready
``win_start`` earlier than ``E_prev + P - 63``           the start and its whole window are dropped
``win_start`` while the engine is not ready              the start and its whole window are dropped
window during an adaptation                              accepted by the rule above, and the adaptation
                                                         goes on
======================================================== ==================================================

The engine is not ready during a core reset, nor after it until the reset
filter has been written and a configuration has arrived from the ring side.
The write of its 64 coefficient words ends in the 65th cycle after the
reset. The core asks for the configuration in the first cycle after the
reset, so the two overlap. The whole interval must not exceed 200 cycles of
``clk`` from the release of ``rst_n``, with ``ring_clk`` running and the ring
side out of reset, and a window that starts 200 cycles after the release
must be accepted. When ``ring_rst_n`` is released after ``rst_n``, the 200
cycles count from the release of ``ring_rst_n``. A window that starts in the
first cycle after a core reset is dropped. A ring reset has no effect on the
window input.


Symbol output
-------------

Every accepted window gives 16 beats with ``sym_valid`` high, for the kept
symbols ``m = 16`` to ``31`` in that order, each beat carrying the X and Y
symbol of one ``m``. The beats need not be in consecutive cycles. The symbols
of one window all leave before those of the next. The last symbol of a window
leaves within the latency given in the specification, 512 cycles after the
window's last sample at most, whether or not another window follows. The
port has no back-pressure.

While ``sym_valid`` is low, ``sym_data`` holds the last symbol sent. It is
zero after a core reset until the first symbol. A core reset drops every
symbol not yet sent, and ``sym_valid`` stays low until a window accepted
after the reset has been filtered. A ring reset has no effect on the symbol
output.


Configuration ring
------------------

The ring is a daisy chain through all engines. Each engine holds a 64-bit
shift register and registers ``ring_in_cmd`` onto ``ring_out_cmd`` one
``ring_clk`` cycle later, so every command reaches the next engine together
with the data that goes with it.

==== ========= =====================================================================
code command   action
==== ========= =====================================================================
0    idle      nothing
1    shift     ``sr <= {sr[62:0], ring_in_data}``, and the bit that leaves
               (``sr[63]``) goes out on ``ring_out_data``
2    update    the held fields ``mu``, ``R2``, ``T`` and ``restart`` are loaded from
               the shift register, and a transfer to the core is requested
3    capture   ``sr <= {revision, 3'b0, restart, L, T, R2, mu}`` from the revision,
               the held fields and the ring-side copy of ``L``
==== ========= =====================================================================

The bit shifted in first ends in bit 63, so a word is sent and returned most
significant bit first. To write ``N`` engines, the controller sends ``64N``
shift commands, with the word of the last engine in the chain first, and
then one update, which reaches each engine right after its last shift. To
read them, it sends a capture and ``64N`` shifts, and the words return with
the last engine's first. ``ring_out_data`` carries ``sr[63]`` with every
command, and only its value with a shift is meaningful.

Register map
^^^^^^^^^^^^

======== ========== =============== ========================================================
field    bits       reset value     access
======== ========== =============== ========================================================
``mu``   15:0       0               written by update, read by capture
``R2``   33:16      0               written by update, read by capture
``T``    49:34      0               written by update, read by capture
``L``    55:50      0, see below    read by capture, ignored by update
restart  56         0               written by update, read by capture (release 1.2)
zero     59:57      0               read as zero by capture, ignored by update
revision 63:60      see below       read-only, read by capture (release 2.1)
======== ========== =============== ========================================================

``mu`` is the unsigned step size in units of 2^-16, ``R2`` the unsigned
radius squared in symbol LSB squared, ``T`` the unsigned energy threshold and
``L`` the active length (8 to 32). ``restart`` set makes every adaptation
that has it in force write the reset state of the adaptation in place of its
update, as the specification gives under Restart. Update ignored bit 56 before
release 1.2, so a controller of release 1.1 that writes zero there sees no
change, but one that writes other values in bits 63:50 would now restart
adaptations. A controller must write bit 56 as zero unless it means a
restart, and bits 63:57 as zero. The reset value is that of the ring side
after a ring reset. ``L`` is read from the ring-side copy, which the core
refreshes.

``revision`` is the metal revision of the die. It is a constant of the
design, 0 in release 2.1, and no reset or update changes it. Readers must
mask it, since a reader that expects bits 63:57 to be zero fails at the
first non-zero value. A later change that is made in metal alone sets a new
value, which its release gives.

Crossings
^^^^^^^^^

An update starts a four-phase transfer to the core. The request is a level in
the ring domain and the acknowledge a level in the core domain, each taken
through a two-flop synchronizer. The held fields (51 bits from release 1.2, 50 before) are copied onto the
crossing when the transfer starts, and that copy stays stable while the
request is high, even if a later update changes the held fields. The core
copies it into its staging registers and
acknowledges at once, whether or not it is busy, and the staging copy becomes
the configuration in force at the start of the next adapting window's slot
(specification, Configuration). Because the request is a level, a reset of
either side can never be taken for a new update.

The active length travels the other way by the same scheme, with its value
held in the core until it is acknowledged. The core pushes it whenever it
changes, after every core reset and after every ring reset.

After a core reset the core raises a reload request as soon as the reset is
released, and the ring side answers it with a transfer of its held fields,
as for an update. The core makes no push in the 63 cycles from the first
cycle after the reset, and its push of ``L = 32`` raises the request at the
64th rising edge of ``clk``, counting that first cycle as the first. The
wait keeps the pushed value stable while the ring side may still be taking a
request from before the reset.

An update reaches the staging registers one ``ring_clk`` cycle after the
update edge plus two to three ``clk`` cycles, and the crossing's unit test
requires it within 15 ns at the functional clocks. A whole four-phase cycle
takes five to six ``ring_clk`` cycles. The ``ring_clk`` period must lie
between four and sixteen ``clk`` periods, so that the core's wait before its
first push spans a few ``ring_clk`` cycles. In the shift mode both clocks run
at 10 ns and the crossings are not functional.

``ring_clk`` may stop, except during a ring reset and from a core reset
until the engine is ready. A transfer or an ``L`` push waits while it is
stopped, the core goes on, and the ring side's ``L`` is refreshed once the
clock runs again.


Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register
or resource. Where the outcome depends on the crossing, both outcomes are
allowed and the order is free, and the testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - update while an earlier transfer is in flight
     - A pending flag is set, and the request is raised again when the
       current transfer ends. The core always ends with the fields of the
       last update, and an update between the two may never reach it.
   * - shift or capture while a transfer is in flight
     - The shift register changes. The held fields and the transfer do not.
   * - update while the core adapts
     - The fields wait in staging, and the running adaptation keeps the
       configuration that it started with.
   * - update near the start of an adapting window's slot
     - An update that reaches staging within ten cycles of that slot's start
       applies to that period or to the next. The order is free.
   * - update during a core reset
     - The request stays up without an acknowledge, and the core takes it in
       the first cycles after the release in place of the reload. The core
       ends with the fields of the last update.
   * - capture during a core reset
     - Returns the held fields and the ring-side ``L``, which keeps its value
       from before the reset until the core has pushed 32.
   * - capture in the ring edge at which an ``L`` push lands
     - Returns the old ``L``.
   * - capture while an adaptation is running
     - Returns the ``L`` from before that adaptation until its new ``L`` has
       been pushed, so a capture near an adapting window may return either
       value.
   * - update that sets or clears ``restart`` near the start of an adapting
       window's slot
     - As any update: within ten cycles of that slot's start, the adaptation
       of that period or of the next is the first to restart, or the first
       to adapt again. The order is free.
   * - update while a restarting adaptation runs
     - The fields wait in staging, and the running adaptation writes the
       reset state to its end. A cleared ``restart`` takes effect at the next
       adapting window.
   * - capture while a restarting adaptation runs
     - Returns the held ``restart``. ``L`` reads the value from before until
       the push of 32 lands, two to three ``ring_clk`` cycles after the
       restarting adaptation's last energy write, and a capture in that
       interval may return either value. If ``L`` was 32 already, nothing is
       pushed and it reads 32 throughout.
   * - update that sets ``restart``, then one that clears it, both before the
       next adapting window
     - The core's restart request, set by the first transfer, holds, and the
       next adapting window's adaptation restarts once. The adaptations after
       it follow the cleared field. During a core reset, behind an earlier
       update whose transfer waits for the core, the restart may be dropped,
       because the core takes that update and then the last.
   * - core reset during a restarting adaptation
     - The adaptation is abandoned, and the core reset writes the same reset
       state. The reload brings the held fields, so with ``restart`` still
       held the first adaptation after the reset restarts as well.
   * - ring reset after an update that set ``restart``
     - As for every field: if the transfer had started, the core keeps
       ``restart`` in staging, and every adaptation restarts until the next
       update, while a capture reads the cleared held field (zero). If it had
       not, the core never sees it. The controller must write the
       configuration again after a ring reset.
   * - ring reset right after an update that clears ``restart``
     - If the reset withdraws the transfer before it starts, the core keeps
       the ``restart`` that it holds, and every adaptation restarts until the
       next update reaches it, while a capture reads zero. The controller's
       rule is the same: write the configuration again after a ring reset.
   * - core reset during an ``L`` push
     - The push is withdrawn, but the ring side may still take the withdrawn
       value, which is held stable. Either way ``L`` reads 32 once the core
       has pushed it after the reset. The order is free.
   * - ring reset right after an update
     - Nothing is sent if the update is taken at the last ring edge before
       the reset takes effect (the second after the pin falls), because the
       reset clears the pending flag before the request rises. An update one
       edge earlier has already raised the request, and a running core takes
       it whole within three ``clk`` cycles.
   * - ring reset during an unacknowledged transfer to a core in reset
     - The core never sees the withdrawn request, and after its own reset it
       reloads the cleared fields (zeros).
   * - ring reset after the core acknowledged
     - The core keeps the fields and applies them as usual.
   * - ring reset during a shift sequence
     - The shift register is cleared and the sequence is lost. The controller
       must send it again to the whole chain.
   * - any command during a ring reset
     - Ignored, and passed on as idle with ``ring_out_data`` at zero.

The core never takes cleared or mixed fields. An update loads the held
fields, and a transfer copies them onto the crossing only when it starts, and
that copy is kept through a ring reset. An engine in ring reset breaks the
chain for the engines behind it, which see idle commands until it is
released.

Readback after a reset
^^^^^^^^^^^^^^^^^^^^^^

After a core reset the held fields are unchanged, and ``L`` reads as the
value before the reset until the push of 32 has landed, two to three
``ring_clk`` cycles after the core's 63-cycle wait. After a ring reset the
held fields read as zero until the next update, although the core goes on
with the configuration it holds. The core sees the ring side's copy of ``L``
become invalid and pushes its current value at once. A capture at the first
functional ring edge reads ``L = 0``, and so can one at the second after a
reset of minimal length. From the third functional edge on a capture reads
the core's ``L``.


Resets
------

Each reset is asynchronous, active low and synchronized into its own domain,
assertion and release alike. The flops behind the synchronizer reset
synchronously, so they clear at the third rising edge of the domain's clock
after the reset pin falls, and each clock must run during its reset. The
first functional edge, called the first cycle after the reset, is the third
rising edge after the pin rises. No port accepts a transfer while the logic
behind it is in reset, and a transfer in the two cycles before the reset
takes effect is handled as in operation.

=================================================== ====================================================
case                                                outcome
=================================================== ====================================================
window input during a core reset                    ignored
window start in the first cycle after a core reset  dropped, because the engine is not yet ready
symbol output during a core reset                   ``sym_valid`` low, ``sym_data`` zero
ring command during a ring reset                    ignored
ring command in the first cycle after a ring reset  executed
ring output during a ring reset                     ``ring_out_cmd`` idle, ``ring_out_data`` zero
core reset alone                                    the ring side goes on, see the specification
ring reset alone                                    the core goes on, see the specification
=================================================== ====================================================

A ring command presented at the first functional edge is executed as in any
later cycle. A window that starts there is dropped only because the engine
is not ready.


Test
----

In the shift mode ``test_mode`` is high, which bypasses both reset
synchronizers so that the reset pins reach the flops directly, and
``scan_en`` selects shift. Scan runs at 100 MHz on both clocks through 16
chains. Chain 15 holds the flops of ``ring_clk`` and chains 0 to 14 those of
``clk``.


Timing
------

The external delays count from the mean arrival of the named clock at the
block's registers.

==================== ============ ========= ====================================
ports                clock        mode      delay outside the block
==================== ============ ========= ====================================
``win_*``            clk          both      500 ps input
``sym_*``            clk          both      400 ps output
``ring_in_*``        ring_clk     both      4 ns input
``ring_out_*``       ring_clk     both      4 ns output
``scan_in[14:0]``    clk          both      500 ps input
``scan_out[14:0]``   clk          both      400 ps output
``scan_in[15]``      ring_clk     both      4 ns input
``scan_out[15]``     ring_clk     both      4 ns output
``scan_en``          both         shift     1 ns input
``rst_n``            clk          both      0, bounded to one ``clk`` period
``ring_rst_n``       ring_clk     both      0, bounded to one ``clk`` period
==================== ============ ========= ====================================

The minimum external delay is 0 on every port. The scan ports take the
budgets of the interface whose clock they shift on, because the
specification gives them none. In the constraints every input is driven by
a BUFx4 cell. The ring outputs are loaded with 34 fF, which covers the
longest hop to the next engine (integration notes, Tiling in the array), and
every other output with 10 fF. The internal budgets are derived in the
specification.
