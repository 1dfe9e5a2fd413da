fde_engine specification
========================

The engine is one adaptive 2x2 frequency-domain equalizer of a 100G coherent
receiver for 32 GBd dual-polarization QPSK sampled at two samples per symbol.
It takes one 50% overlap-save window of 64 samples per polarization, filters
it with four frequency-domain filters (Hxx, Hxy, Hyx, Hyy), folds the spectrum
for twofold decimation and returns 16 symbols per polarization. On one window
in eight it also adapts the filters by the constant-modulus algorithm with a
constrained gradient. A distributor deals each engine one window in every
``2P``, where ``P`` is the engine's window period in cycles, so every engine
adapts on a sparse subset of the signal and its update is block-delayed. The
receiver was planned for 512 engines at ``P = 256``. The engine as built has
``P = 312``, so the receiver needs 624 engines.

The block is hardened flat on ASAP7 at 1.0 GHz with six multiply lanes and
four SRAM macros, about 54,000 placed cells and 59,000 after routing. The
overlap-save framing and the decimation ahead of the half-length inverse
transform follow the training-aided 6x6 MIMO frequency-domain equalizer
paper (section II), and the constant-modulus adaptation of a 64-point
overlap-save equalizer follows the real-time 6x6 coupled-core fiber
transmission paper (section II). Unlike that equalizer, this one constrains
its gradient to a window of taps.

All arithmetic in this document is bit-exact. The RTL must give the same
symbols, accumulators, active coefficients, energies and active lengths as the
NumPy model in ``model/``. The ports, the ring and the outcome of requests
that meet are specified in the fde_engine interface manual.


Number formats
--------------

Every value is a two's complement integer unless it is marked unsigned. A
complex value is packed with its real part in the low half, so a 12-bit value
is ``{Q[11:0], I[11:0]}``.

========================== ======== ========== ===================================
quantity                   width    kind       scale
========================== ======== ========== ===================================
input sample x             8 I/Q    signed     integer
transform data             12 I/Q   signed     integer, one scale per stage
twiddle W                  16 I/Q   signed     Q14 (1.0 = 16384)
active coefficient H       12 I/Q   signed     Q10 (1.0 = 1024)
accumulator A              16 I/Q   signed     Q14 (1.0 = 16384)
symbol                     10 I/Q   signed     integer
modulus distance d         16       signed     16 symbol LSB^2
error e                    12 I/Q   signed     integer
gradient G and G'          12 I/Q   signed     integer
tap energy En              16       unsigned   64 tap LSB^2
energy sum S               18       unsigned   as En
step size mu               16       unsigned   2^-16 per LSB
radius squared R2          18       unsigned   symbol LSB^2
energy threshold T         16       unsigned   as En
active length L            6        unsigned   even, 8 to 32
========================== ======== ========== ===================================

Two operators define every rounding and saturation point:

- ``rnd(v, s)`` divides the integer ``v`` by ``2^s`` and rounds to nearest
  with ties away from zero. For ``s = 0`` it returns ``v``, and for ``s > 0``
  it returns ``sign(v) * ((|v| + 2^(s-1)) >> s)``.
- ``sat(v, b)`` clamps ``v`` to ``[-2^(b-1), 2^(b-1) - 1]``, and ``satu(v, b)``
  clamps it to ``[0, 2^b - 1]``.

On a complex value both operators act on each component. A complex product
``a*b = (aI bI - aQ bQ, aI bQ + aQ bI)`` is formed exactly, and only then
rounded and saturated. Intermediate sums are exact wherever no operator is
written.


Transforms
----------

The forward transform is ``X[k] = sum_n x[n] W_N^(nk)`` with
``W_N = exp(-j 2 pi / N)``. The inverse uses ``conj(W)`` and carries no
``1/N`` factor other than the stage scales below.

Twiddles
^^^^^^^^

The twiddle ``W64^m`` for ``m = 0..63`` has ``I = round(16384 cos(2 pi m/64))``
and ``Q = round(-16384 sin(2 pi m/64))``, each rounded half away from zero.
``W64^0 = (16384, 0)``. A 32-point twiddle ``W32^m`` is ``W64^(2m)``. An inverse
transform multiplies by ``conj(W)``. A 12-bit value ``a`` is twiddled as
``b = sat(rnd(a * W, 14), 12)``.

Butterfly
^^^^^^^^^

A radix-4 butterfly takes four twiddled 12-bit inputs ``b0..b3`` and forms,
in the forward direction::

    c0 = b0 +   b1 + b2 +   b3
    c1 = b0 - j b1 - b2 + j b3
    c2 = b0 -   b1 + b2 -   b3
    c3 = b0 + j b1 - b2 - j b3

The inverse direction replaces ``j`` by ``-j``, where ``j (I, Q) = (-Q, I)``.
The radix-2 first stage of a 32-point transform forms ``c0 = b0 + b1``,
``c1 = b0 - b1``, ``c2 = b2 + b3`` and ``c3 = b2 - b3``. The fold unit
computes it for the inverse transform, and the error job writes it for the
error transform. Every output is ``sat(rnd(c, s), 12)``
with the stage shift ``s`` in {0, 1, 2}.

Transform structure
^^^^^^^^^^^^^^^^^^^

Both transforms are decimation in time with the twiddle applied to the
inputs of each butterfly. In each stage the summed index (``a``, ``b`` or
``c``) numbers the butterfly inputs 0 to 3, and the butterfly output ``q``
gives the new index (``k0``, ``k1`` or ``k2``). Inputs 1 to 3 of every
butterfly are multiplied by their twiddle even where it is ``W^0``, which
leaves a 12-bit value unchanged.

The 64-point transform indexes ``n = 16a + 4b + c`` and
``k = k0 + 4 k1 + 16 k2``, with every index in 0 to 3:

======= ================================ ========================= ========================
stage   butterfly inputs                 twiddle                   output
======= ================================ ========================= ========================
1       ``x[16a + 4b + c]``, a = 0..3    ``W64^0``                 ``A[k0; b, c]``
2       ``A[k0; b, c]``, b = 0..3        ``W64^(4 b k0)``          ``B[k0, k1; c]``
3       ``B[k0, k1; c]``, c = 0..3       ``W64^(c (k0 + 4 k1))``   ``X[k0 + 4k1 + 16k2]``
======= ================================ ========================= ========================

The 16 stage-1 outputs of one ``k0`` form a 16-point sub-transform whose
stages 2 and 3 need no other values. Bins ``k`` and ``k + 32`` fall in the same
sub-transform.

The 32-point transform indexes ``n = 16a + 4b + c`` with ``a`` in 0 to 1, and
``k = k0 + 2 k1 + 8 k2`` with ``k0`` in 0 to 1:

======= ===================================== ========================= ========================
stage   butterfly inputs                      twiddle                   output
======= ===================================== ========================= ========================
1       ``x[4b + c]`` and ``x[16 + 4b + c]``  ``W32^0``                 ``A[k0; b, c]``
2       ``A[k0; b, c]``, b = 0..3             ``W32^(4 b k0)``          ``B[k0, k1; c]``
3       ``B[k0, k1; c]``, c = 0..3            ``W32^(c (k0 + 2 k1))``   ``X[k0 + 2k1 + 8k2]``
======= ===================================== ========================= ========================

Stage 1 of the 32-point transform runs in the radix-2 pair mode, two pairs
per butterfly.

Stage scales
^^^^^^^^^^^^

=================================== ============ ==============
use                                 transform    shifts s1, s2, s3
=================================== ============ ==============
window spectrum, X and Y            FFT64        0, 1, 1
inverse after the fold              IFFT32       0, 1, 1
error spectrum                      FFT32        0, 1, 1
gradient constraint, inverse        IFFT64       1, 1, 0
gradient constraint, forward        FFT64        1, 1, 1
tap energies                        IFFT64       2, 2, 2
=================================== ============ ==============


Filtering path
--------------

Every accepted window is filtered with the active set in force when its bin
stage runs.

1. Sample ``n`` (0 to 63, in arrival order) of polarization ``p`` is the
   8-bit I/Q pair from ``win_data``, sign-extended to 12 bits.
2. ``X_p = FFT64(x_p)`` with shifts (0, 1, 1).
3. For each filter ``ij`` (output ``i``, input ``j``) and bin ``k``,
   ``q_ij[k] = rnd(H_ij[k] * X_j[k], 10)``, kept at full width.
4. For ``k = 0..31``,
   ``Z_i[k] = sat(rnd(q_ix[k] + q_iy[k] + q_ix[k+32] + q_iy[k+32], 1), 12)``.
5. ``z_i = IFFT32(Z_i)`` with shifts (0, 1, 1).
6. The kept symbols are ``m = 16..31``, sent in that order as
   ``sat(z_i[m], 10)``. The X and Y symbols of one ``m`` leave in one beat.

A filter tap at lag ``l`` (0 to 31) acts as ``y[n] = sum_l h[l] x[(n - l) mod 64]``
before the decimation ``v[m] = y[2m]``. The reset filter has a unit tap at lag
16 in Hxx and Hyy, so its kept symbols are ``2 x[16], 2 x[18], .., 2 x[46]``
of the same polarization. The rounding in the three transforms moves them by
a few LSB from those values, so tests compare against the model and never
against the ideal filter.


Adaptation
----------

Cadence
^^^^^^^

Windows are numbered 0, 1, 2 and onward in the order in which they are
accepted and completed after a core reset. A dropped or abandoned window gets
no number. Period ``p`` holds windows ``8p`` to ``8p + 7``, and window ``8p`` is
its adapting window. The adaptation of period ``p`` uses the configuration in
force at the start of the slot of window ``8p`` and the spectra and symbols of
that window.
Its new active set is used from the bin stage of window ``8p + 8`` on, and
windows ``8p + 1`` to ``8p + 7`` use the set in force before. This holds at any
window spacing. The accumulators, the energy profile and ``L`` of an
adaptation are complete even if no further window arrives.

The update
^^^^^^^^^^

The steps below run for each polarization ``i`` and each filter ``ij`` in the
order given. ``y`` is the 10-bit kept symbol as sent.

1. Distance ``d = sat(rnd(yI^2 + yQ^2 - R2, 4), 16)``, a real value.
2. Error ``e = sat(rnd(y * d, 8), 12)``. Note that the step size is
   subtracted below, because the error carries the sign of
   ``y (|y|^2 - R^2)``.
3. ``e32[m] = 0`` for ``m = 0..15`` and ``e32[m]`` is the error of symbol ``m``
   for ``m = 16..31``. ``E_i = FFT32(e32_i)`` with shifts (0, 1, 1), and the
   64-bin error spectrum is ``E64_i[k] = E_i[k mod 32]``.
4. Gradient ``G_ij[k] = sat(rnd(E64_i[k] * conj(X_j[k]), 10), 12)``, with
   ``X_j`` the spectrum of window ``8p``.
5. Constraint: ``g = IFFT64(G_ij)`` with shifts (1, 1, 0). Every ``g[l]``
   with ``l = 0..31`` outside the active window of lags ``16 - L/2`` to
   ``16 + L/2 - 1`` is set to zero. Lags 32 to 63 are set to zero as well,
   except in the filter of the stored tail ``t``, where
   ``g[l] = sat(t[l] * 2^s, 12)``. ``G'_ij = FFT64(g)`` with shifts
   (1, 1, 1).
6. Accumulators: ``A_ij[k] = sat(A_ij[k] - rnd(mu * G'_ij[k], 16), 16)``.
7. Once all four filters are updated, every active coefficient becomes
   ``H_ij[k] = sat(rnd(A_ij[k], 4), 12)``.

Taps outside the active window receive no gradient and keep their values.

Lags 32 to 63 of the accumulators hold no taps, but the rounding in steps 5
and 6 leaves a fraction of an LSB there in every update. With a zero gradient
at those lags nothing would remove it, so they would walk without bound and
wrap old and new samples into the kept symbols. The stored tail is therefore
fed back at those lags, and each update removes about ``mu 2^s / 2^23`` of
it, since the tail is measured on the active set (``2^-4`` of the
accumulators) and the forward transform and the step scale by ``2^-3`` and
``mu 2^-16``. The shift is

    ``s = min(max(19 - b, 4), 8)``

where ``b`` is the bit position of the leading one of ``mu``, and ``s = 8``
for ``mu = 0``. This sets the gain to between 1/16 and 1/8 for ``mu`` of
4096 and above. The limit of 8 keeps the scaled tail far inside the 12-bit
range of the forward transform, whose stage 1 adds it to the taps of the
active window, so a smaller ``mu`` gets a smaller gain.

Tap energy and active length
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Adaptations are numbered by the adaptation count ``a``, which starts at 0
after a core reset and after a restart (see Restart) and grows by one with
each adaptation, so ``a = p`` in an engine that has not restarted since its
core reset. Each adaptation measures one filter, ``f = a mod 4`` in the order
xx, xy, yx, yy. It transforms the active set of that filter in force during period ``p``,
before this adaptation's update, as ``h = IFFT64(H_f)`` with shifts (2, 2, 2).
Its energies ``En_f[l] = satu(rnd(hI[l]^2 + hQ[l]^2, 6), 16)`` for
``l = 0..31`` replace the stored profile of that filter. Its lags 32 to 63,
``t[l] = h[l]``, replace the stored tail together with the filter index
``f``, and the constraint of filter ``f`` in the adaptation of period
``p + 1`` uses them. The other three filters get zero at those lags in that
adaptation.

The energy sum ``S[l]`` is the sum of the four stored profiles. Every lag with
``S[l] >= T`` needs a half-length of ``max(18 - l, l - 13)``, which covers it
with a guard of two lags on each side. The new active length is twice the
largest need, clamped to 8 to 32, and is 8 when no lag reaches ``T``.

An adaptation uses ``L = 32`` when its count ``a`` has ``a mod 64 < 8``, and
otherwise the length computed by the adaptation before it. The
window is opened in this way because taps outside it receive no gradient.
Right after a reset only the measured profile of Hxx is filled, and it holds
only the unit tap at lag 16, so the first computed length is 8 for any
``T`` above zero. A tap that the channel needs further out would then never
adapt far enough to reach ``T``, and the window would never grow. The first
eight adaptations measure every profile twice with all 32 taps adapting,
and every later 64 adaptations open the window again for eight, so a tap
outside the window goes on converging from where it stopped. The length in
force for the next adaptation is the active length that is pushed to the
ring side whenever it changes.

Restart
^^^^^^^

Added in release 1.2. A constant-modulus equalizer can settle on a wrong
solution, with both outputs locked to one polarization, or drift after a
loss of signal. The field ``restart`` of the configuration (ring word bit
56, see the fde_engine interface manual) lets the controller start one
engine's adaptation again without a core reset, which would drop that
engine's windows.

An adaptation whose configuration in force has ``restart`` set writes the
reset state of the adaptation in place of its update:

- every step read-modify-write writes the reset value of the two
  accumulators that it covers, ``16384 (-j)^k`` for Hxx and Hyy and zero for
  Hxy and Hyx, in place of ``A - rnd(mu G', 16)``, so that the last step of
  the four filters leaves every accumulator at its reset value. The bins
  ``w`` and ``w + 32`` of word ``w`` share ``(-j)^k``, which depends only on
  ``w mod 4``, the sub-transform index ``k0`` of the step job that writes
  the word;
- every energy read-modify-write writes zero into all four energy fields of
  its word, so that every profile is zero;
- the lags 32 to 63 of its energy transform are written to the tail store
  but marked invalid, so the store reads as empty and the next adaptation's
  constraints get zero at those lags;
- the rounding into the active set then gives the reset set
  ``1024 (-j)^k`` in Hxx and Hyy, used from the bin stage of window
  ``8p + 8`` as any new set;
- the adaptation count starts again at the restarting adaptation's last
  energy write, so the next adaptation has ``a = 0``, measures Hxx, and uses
  ``L = 32`` with the seven after it. There is one count: the measured filter
  is ``a mod 4`` of the same register that the length rule reads. The length
  that the restarting adaptation leaves in force is 32. The core pushes ``L``
  whenever the length register differs from the value last pushed, so a
  restart from any ``L`` below 32 is pushed, even when the length that the
  adaptation computed equals the old one.

Every job of the restarting adaptation runs at its usual offset, and the
error, gradients, constraints and energy transform are computed and then
dropped, so its ``mu``, ``R2`` and ``T`` have no effect. Windows ``8p + 1`` to
``8p + 7`` are filtered with the set in force before, so no window is
dropped, delayed or filtered with a mixed set, and the window period and the
latency do not change. While ``restart`` stays set every adaptation
restarts. The controller clears it with its next update, and the
configuration in force then changes at the next adapting window as usual.

A transfer that carries ``restart`` set also sets the core's restart request,
which holds until the next adapting window takes the configuration into
force, and that window's adaptation restarts whether or not the staging copy
still has ``restart``. A restart that the controller sets and clears again
before any adapting window while the core is out of reset, for example while
the windows have stopped after a loss of signal, therefore restarts one
adaptation and is never lost. A core reset clears the request with the rest
of the core, and during a core reset a restart may be dropped (interface
manual, Requests that meet).

The state is written by the jobs and at the offsets of the program (see
Slots), in the slots after window ``8p``:

=============================== ====================== ====================================
state                           job                    program chunk, offsets in the slot
=============================== ====================== ====================================
accumulators, words 0 to 31     step, Hxx Hxy Hyx Hyy  2, 3, 5 and 6, offsets 132 to 272
energy fields, words 32 to 63   energy                 5 (offset 284) and 6 (227 to 259)
stored tail, marked empty       energy                 5 and 6, with the energy writes
adaptation count and ``L``      energy, last lag       6, after the last energy write
restart request, cleared        adapting window        start of the slot of window ``8p``
active set, words 32 to 63      rounding               7, slot of window ``8p + 7``
=============================== ====================== ====================================

The registers that change are the held field and the crossing's copy on the
ring side; the staging and in-force copies and the restart request in the
core; the write data of the coefficient unit, whose step and energy fields
take forced values; the tail store's valid flag; the adaptation count and
``L`` of the tap-energy unit; and the sequencer's measured filter, which is
taken from the adaptation count in place of a count of its own. A core reset clears the in-force
``restart`` with the rest of the configuration, and the reload after it
brings the held value again, so an engine whose held field is still set
restarts at its first adaptation after the reset as well.

Reset state
^^^^^^^^^^^

A core reset leaves:

- ``A_xx[k] = A_yy[k] = 16384 (-j)^k`` and ``A_xy[k] = A_yx[k] = 0``, a unit
  tap at lag 16;
- ``H = sat(rnd(A, 4), 12)``, that is ``1024 (-j)^k`` in Hxx and Hyy;
- every energy profile at zero;
- no stored tail, so lags 32 to 63 of every constrained gradient are zero
  until the first energy transform;
- ``L = 32``;
- no configuration in force.

Configuration
^^^^^^^^^^^^^

The step size ``mu``, the radius squared ``R2``, the threshold ``T`` and,
from release 1.2, the ``restart`` flag are written over the ring. A new
configuration is copied into the core's staging registers as soon as it
crosses, and becomes the configuration in force at the start of the next
adapting window's slot, so one adaptation always uses one configuration.
The sequencer applies it in the cycle in which its count for that slot is 0
(Clocks, resets and modes), two cycles after the window's last sample when
the slot is not delayed. After a core reset the engine accepts no window
until a configuration has arrived from the ring side, so every period
adapts.
A ring side that has never received an update delivers zeros, which leave the
coefficients unchanged (``mu = 0``) and give ``L = 32`` (``T = 0``).

Revision
^^^^^^^^

Added in release 2.1. A capture puts the metal revision of the die into bits
63:60 of the ring word, so that chip integration can read which metal revision
a die carries. The value is one constant of the wrapper ``fde_revision`` in
the ring unit (``REVISION``, 0 in release 2.1), and the project's own checks
that expect a revision take it from that line. Behind the wrapper each bit has
its own tie-low cell, tie-high cell and buffer (``g_bit[i]``). The buffer
input is wired to the tie of the bit's value, and the other tie's output is
left open. The buffer is there so that the node that a change moves is a short
net between three cells that abut in one row, not the capture logic's input
somewhere in the ring unit.

Synthesis and every repair of the layout keep the twelve cells as written.
Their places and the layers that a change touches are given under Spare
cells and revision.

Schedule
--------

The sequencer runs a fixed program of macro operations. Each macro operation
names a unit and a pass, and address generators expand it into per-cycle
register file addresses, SRAM addresses and lane and butterfly controls. The
program is generated from the checked schedule in the model. The units it
drives are listed below.

=============================== ==============================================
unit                            function
=============================== ==============================================
fde_butterfly                   radix-4 butterfly, forward or inverse, 2 stages
fde_lane (``LANES = 6``)        12x16 complex multiply, square or scale, 3 stages
fde_regfile                     32 entries of 12-bit I/Q, 8 read and 4 write ports
fde_twiddle_rom (3 off)         ``W64^m`` for the 64- and 32-point transforms
fde_input_buffer                window capture into the ping-pong banks
fde_spectrum_store              the two spectrum SRAMs
fde_coef_store                  accumulators, active set and energy profiles
fde_tap_energy                  energy sum, threshold compare, active length
fde_tail_store                  lags 32 to 63 of the last energy transform
fde_fold                        fold of the bin products, radix-2 first stage
fde_output                      kept symbols, 10-bit saturation, buffers
=============================== ==============================================

A 64-point transform runs as a stage-1 pass that streams from the input
buffer or a spectrum SRAM into a spectrum SRAM, followed by four 16-point
sub-transforms, each loaded into the register file and run for stages 2 and
3. Lanes 0 to 2 twiddle the butterfly inputs 1 to 3 and feed the butterfly
directly, so a butterfly issued in cycle ``t`` leaves it in cycle ``t + 5``.
The register file is read without a pipeline, because a value written in one
cycle is read in the next. The butterfly keeps its outputs of the last eight
cycles (the history, depths 0 to 7), and later cycles of an operation may
take them from there.

Forward transform and bin stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The forward sub-transforms of a window and its bin stage run as one
operation, so the spectra never pass through the spectrum SRAMs. The
sub-transforms of x and y for one ``k0`` run side by side, x in register
entries 0 to 15 and y in entries 16 to 31. Consecutive sub-transforms in one
half of the register file alternate between row order and column order, so
stage 2, column ``m``, of the next ``k0`` writes exactly the four entries
that stage 3, row ``m``, of this ``k0`` has read, five cycles after its own
issue.

The operation starts with stage 2 of ``k0 = 0``, x in its cycles 2 to 5 and
y in cycles 6 to 9, and then runs 16 blocks of five cycles from cycle 12, one
for each row ``m`` of each ``k0``. The blocks of the last ``k0`` have no
stage 2. A block that starts in cycle ``a`` uses the units as follows.

======== ============================ ============================================
cycle    butterfly                    spectrum SRAMs
======== ============================ ============================================
a        stage 2 of x, column ``m``,  spectra of x of the adapting window, row of
         of the next ``k0``           the block before last
a + 1    stage 2 of y, column ``m``   spectra of y, same row
a + 2    stage 3 of x, row ``m``      Z words, in every other block
a + 3    stage 3 of y, row ``m``      stage-1 words of the next block's x
a + 4    free                         stage-1 words of the next block's y
======== ============================ ============================================

Row ``m`` of stage 3 gives ``X[k0 + 4m + 16q]`` for ``q = 0..3``, the bins
of the two fold pairs ``(k, k + 32)`` with ``k = k0 + 4m`` and
``k = k0 + 4m + 16``. The x row leaves the butterfly in cycle ``a + 7`` and
the y row in ``a + 8``, and their bin products run in cycles ``a + 8`` to
``a + 12`` (``j = 0..4``), taking the y row from history depth ``j`` and the
x row from depth ``j + 1``. The twiddle lanes are busy in the four butterfly
cycles of a block, so lanes 3 to 5 form bin products in every one of these
five cycles, and lanes 0 to 4 in the one cycle (``j = 1``) in which no
twiddle is issued. A fold pair takes whole cycles: the pair of ``k0 + 4m``
takes ``j = 0`` and 1 (nine product slots for its eight products) and the
pair of ``k0 + 4m + 16`` takes ``j = 2`` to 4 (nine slots). The table of
product, lane and cycle is part of the generated program. The active word of
a pair is read three cycles before its first product.

The fold adds the four products of each output of a pair. Four cycles after
a pair's last product its sums are loaded into the radix-2 first stage of
the inverse transform, which keeps ``Z[n]`` and forms ``Z[n] +- Z[n + 16]``
for the pairs of rows ``2h`` and ``2h + 1`` of one ``k0`` (a group). The
group's two radix-2 words, one per polarization, are written into the Z
region 22 and 27 cycles after the group's first block starts. The second of
them comes after the next group's first load, so the radix-2 registers have
two banks, chosen by the group's parity.

On the adapting window (``8p``) the operation also writes the spectra into
region 32 to 63, each row as a pair word ``(X[k], X[k + 32])`` into the word
that held the stage-1 values of the same ``k0`` and column, which stage 2
read one ``k0`` earlier. The x row is written three cycles after it left the
butterfly and the y row three cycles after it left.

The operation lasts 110 cycles and holds all 32 register entries from its
cycle 7 to its cycle 90 (slot offsets 47 to 130), so no other job uses the
register file in that time. Outside it, the inverse sub-transforms use
entries 0 to 15, the constraint, step, energy and error-transform jobs a
block of 16 entries chosen by ``k0``, and a gradient pass entries 16 to 23.

The lane count sets the block. At six lanes the 16 products of a row fit a
five-cycle block (three lanes in four cycles and six in one, 18 slots). At
five lanes they need a six-cycle block, and the checker gives ``P = 330``. At
four lanes a seven-cycle block would need stage 3 issued ahead of stage 2 and
the whole history, which the checker does not place, and at three lanes the
products outlast the history. Six lanes give the shortest period, so the
engine is built with six.

Register file ports
^^^^^^^^^^^^^^^^^^^

Every read and write port carries work, and the ``rf_read`` path group covers
all eight read ports.

========= ========================================================================
port      use
========= ========================================================================
read 0-3  butterfly operands: stage 3 of every sub-transform, stage 1 of the
          constraint jobs and the gradient passes
read 4    lags ``32 + e`` of an energy transform into bank 0 of the tail store
read 5    lags ``48 + e`` into bank 1, in the same cycle as port 4
read 6    constrained gradient of bin ``k`` into lane 4 (step jobs)
read 7    constrained gradient of bin ``k + 32`` into lane 5 in the same cycle
          (step jobs), and the tap of the energy transform into lane 5
write 0-3 stage-2 and stage-3 results, by output, and the gradient products
========= ========================================================================

When two write ports address one entry in the same cycle the highest port
wins, and the schedule checker rejects a program that does so.

Slots
^^^^^

Each accepted window is processed in a slot, and the offsets below count
cycles from the slot's offset 0. A window arrives 7 cycles after its last
sample. Its slot has offset 0 ``P`` cycles after the offset 0 of the
previous slot if the window has arrived by then. Otherwise offset 0 is the
later of its arrival and the end of the previous slot, 320 cycles after that
slot's offset 0, and with no previous slot it is the arrival. Every slot
runs the filtering path at fixed offsets:

======== =========================================================================
offset   operation
======== =========================================================================
0        first pass, stage 1 of both forward transforms from the input buffer
40       forward sub-transforms with the bin stage, the fold and the radix-2
         first stage of the inverse transform
147      inverse sub-transforms, four jobs, with the symbols going to the output
         unit
======== =========================================================================

fde_output holds the X and the Y symbols of a window, 16 each, as the inverse
sub-transforms give them, and sends each beat once both symbols of it are
in. A window's symbols therefore never wait for a later window.

The adaptation of period ``p`` is split into 90 jobs in eight chunks.
Chunk 0 forms the error of both polarizations, runs the two sub-transforms
of the x error and the eight gradient jobs of Hxx. Chunk 1 runs the two
sub-transforms of the y error. Chunks 1 to 6 hold the other gradients, the constraint jobs with the lag mask, the
accumulator updates (steps) of Hxx, Hxy, Hyx and Hyy in chunks 2, 3, 5 and 6,
the energy transform in chunk 4 and its energy read-modify-writes in chunks 5
and 6. Chunk 7 holds the rounding into the active set. The slot
of window ``8p`` runs chunk 0. Every later slot runs the next chunk that has
not run, chunks 1 to 6 in slots with or without a window, chunk 7 only in the
slot of window ``8p + 7``, and nothing once chunk 6 has run and window
``8p + 7`` has not arrived. The rounding therefore lands between the bin
stages of windows ``8p + 7`` and ``8p + 8``.

The jobs are placed as a modulo schedule whose initiation interval is ``P``.
Each job has a fixed chunk and a fixed offset in ``[0, P - 1)`` of its slot,
and no two jobs start in one cycle. Within a chunk the jobs run in the order
of their offsets, under the filtering path wherever the units allow, and a
job may run on past the start of the next slot. Two jobs that share a
spectrum word, a coefficient word or the tail store meet in list order: the
later one's first access comes after the earlier one's last, in the same or
a later chunk, at the distance of ``P`` per chunk. Two read-modify-writes of
one coefficient word never interleave.

The tail store holds 32 complex 12-bit values in two banks of 16, lags
``32 + e`` and ``48 + e``, so that both tail inputs of a forward stage-1
butterfly are read in one cycle. Each energy job writes its eight tail lags
in four cycles from read ports 4 and 5 once its stage 3 is in the register
file, with the filter index. A constraint job reads the store one cycle ahead
of its lag mask and registers the scaled values, or zero when the stored
filter is another one or nothing has been written since the core reset. The
constraint jobs of period ``p`` read the tail of period ``p - 1``, and the
energy jobs of chunks 5 and 6 then replace it. Every constraint read of a
period comes before the first tail write of that period (the energy job of
chunk 5), and the schedule checker fails a program in which that order
breaks.

When windows stop, the engine starts slots without a window to finish
chunks 1 to 6, so an accumulator update always completes. Such a slot runs
only its chunk. Its offset 0 lies ``P`` cycles after that of the previous
slot, and it starts at its offset ``E = 132``, the earliest offset of any job
of chunks 1 to 6, so its jobs keep at least the distance from the previous
chunk that the checker placed. A window that has arrived by that cycle
starts its own slot in its place. A window that arrives later follows the
rule above with the slot without a window as the previous slot, so it waits
at most ``P - E = 180`` cycles.

Window period and latency
^^^^^^^^^^^^^^^^^^^^^^^^^

The window period ``P`` has a target of 256 cycles at four lanes, and the
latency from a window's last sample to its last symbol a limit of 512
cycles. The latency counts the cycles from the cycle that carries the
window's last sample to the cycle in which its last symbol is on the port
with ``sym_valid`` high, so a symbol in the next cycle would count 1. The
schedule checker steps every cycle of the program, checks every unit, port,
register entry, memory word, fold register and read-modify-write order, and
moves the data through the same timeline against the model at the
shortest spacing. The directed engine simulation and the testbench cover
late windows and slots without a window. The program at six lanes gives:

=========================================================== ==========
figure                                                      cycles
=========================================================== ==========
window period ``P``                                         312
slot length                                                 320
latency at the shortest spacing and for an isolated window  211
latency of a window that waits for the previous slot, most  219
latency of a window behind a slot without a window, most    391
=========================================================== ==========

The last two are bounds. The testbench's workload run measures 390 cycles
for a window behind a slot without a window.

The 256-cycle target is missed by 56 cycles. The chip's engine count is
``2P``, because windows reach the receiver every 0.5 ns and each engine takes
one every ``P`` cycles of 1 ns, so the receiver needs 624 engines against
the 512 planned.

Busy cycles per window at ``P = 312``, over the second period of the
checker's run:

=============================== =============== ===========
unit                            busy cycles     utilization
=============================== =============== ===========
butterfly                       186             59.6%
spectrum SRAM, each             154             49.4%
lanes 0 and 1                   145             46.5%
lane 2                          125             40.1%
lane 4                          96              30.8%
coefficient SRAM                88              28.2%
lane 3                          80              25.6%
lane 5                          68              21.8%
register-file write ports       376 of 1,248    30.1%
register-file read ports        376 of 2,496    15.1%
input buffer reads              32              10.3%
=============================== =============== ===========

No unit is full. The filtering path holds the butterfly, both spectrum SRAMs
or the register file from offset 0 to about 190 of every slot: the first pass
takes the butterfly and both SRAMs in every cycle, the forward transform
with the bin stage holds all 32 register entries, and the inverse takes the
butterfly again. Every adaptation job needs the register file and the
butterfly, so only the drain parts of the step and energy jobs and the
rounding fit under the filtering path, and the chain of the adaptation
(error, then gradient, constraint and step of each filter, then energy and
rounding, each through shared scratch regions) advances in the remaining
120 cycles of a slot. Two programs that interleave the adaptation with the
filtering path more finely were placed in the schedule checker and are not
built: the adaptation jobs split into sub-transform stages (310 cycles) and
the constraint transform run through the butterfly history (297 cycles).
Both keep this filtering path, which leaves the adaptation about ``P - 171``
butterfly cycles of each slot, and neither saves enough engines to pay for
its hardware. Reaching 256 needs a filtering path that holds the butterfly
and the register file for less of each slot.


Memories
--------

======================= =================== ============================================
instance                macro               contents
======================= =================== ============================================
u_input_sram            fakeregfile_64x64   ping-pong input windows
u_spec_sram_a           fakeram7_128x64     spectra, transform passes, error and gradients
u_spec_sram_b           fakeram7_128x64     as u_spec_sram_a
u_coef_sram             fakeram7_64x256     accumulators, active set, energy profiles
======================= =================== ============================================

The input buffer macro has two clock pins, each behind its own gate from
``clk`` (Clocks, resets and modes), and a write mask. The fakeram7 macros
have no write mask, so every partial update of a coefficient word is a
read-modify-write, and two read-modify-writes of one word are never
interleaved. Every SRAM read is captured in a register one
cycle after the address, and the coefficient word is passed on to the lanes
from a second register in the next cycle. A write to a fakeram7 macro also
reads the old word of its address, and a read of the input buffer in the
cycle of a write to the same word returns the old word.

Input buffer word
^^^^^^^^^^^^^^^^^

Words 0 to 31 form bank 0 and words 32 to 63 bank 1, and window ``w`` of the
count since reset uses bank ``w mod 2``. Word ``j`` of a bank holds the two
samples ``n`` and ``n + 16`` with ``n = (j mod 16) + 32 floor(j / 16)``, which
are two inputs of one first-pass butterfly. Each sample is written alone
through the mask.

========= ================================================
bits      field
========= ================================================
31:0      sample ``n``, laid out as ``win_data``
63:32     sample ``n + 16``, laid out as ``win_data``
========= ================================================

Spectrum word
^^^^^^^^^^^^^

A spectrum word holds two complex 12-bit values. Each region below has
the same words in both SRAMs, and the pair of values of one word index is
split between them by the schedule program.

========= ========================================================================
words     contents
========= ========================================================================
0-31      stage-1 words of a window that does not adapt, x in 0-15 and y in 16-31
32-63     stage-1 words of the adapting window ``8p``, x in 32-47 and y in 48-63,
          then its spectra as pairs ``(X[k], X[k + 32])`` in the same halves,
          read by the gradients of period ``p`` until the first pass of window
          ``8p + 8`` replaces them
64-79     Z, the radix-2 first stage of the inverse transform, x in 64-71 and y
          in 72-79
80-95     error stage-1 words, x in 80-87 and y in 88-95, then the stage-1 words
          of each constrained gradient
96-111    error spectrum, x in 96-103 and y in 104-111, then the stage-1 words of
          the energy transform
112-127   stage-1 words of each gradient
========= ========================================================================

========= ================================================
bits      field
========= ================================================
23:0      value 0, ``{Q, I}``
47:24     value 1, ``{Q, I}``
63:48     zero
========= ================================================

Coefficient words
^^^^^^^^^^^^^^^^^

Word ``w`` (0 to 31) holds the accumulators of bins ``w`` and ``w + 32`` for
all four filters, the two bins that the fold combines. Word ``32 + w`` holds
the active coefficients of the same two bins and, in its top 64 bits, the
stored energies of lag ``w``. Filter index ``f`` is 0 to 3 for xx, xy, yx,
yy.

The fields of one filter are adjacent. An accumulator word ``w`` is laid
out as follows.

================================ =========================================
bits                             field
================================ =========================================
``64f + 31 : 64f``               ``A_f[w]``, ``{Q[15:0], I[15:0]}``
``64f + 63 : 64f + 32``          ``A_f[w + 32]``
================================ =========================================

An active word ``32 + w`` is laid out as follows.

================================ =========================================
bits                             field
================================ =========================================
``48f + 23 : 48f``               ``H_f[w]``, ``{Q[11:0], I[11:0]}``
``48f + 47 : 48f + 24``          ``H_f[w + 32]``
``192 + 16f + 15 : 192 + 16f``   ``En_f[w]``, unsigned
================================ =========================================

A step writes the two accumulator fields of one filter and rewrites the
other fields with the values it read. An energy write replaces one ``En_f``
and keeps the rest of the word, and the rounding rewrites bits 191:0 and
keeps the energies.


Clocks, resets and modes
------------------------

========== ========== =========== ============ =================================================
clock      func       shift       uncertainty  domain
========== ========== =========== ============ =================================================
clk        1.0 ns     10 ns       30 ps        everything but the ring side
ring_clk   10 ns      10 ns       0.3 ns       ring shift register, holding registers, ring ports
========== ========== =========== ============ =================================================

The clocks are asynchronous to each other. The uncertainty in the table is
for setup, and hold uncertainty is 8 ps on both.
Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each enters its
own domain through fde_reset_sync, two flops of that domain without an
asynchronous clear, which delay both the assertion and the release by two
rising edges of its clock. Every other flop has a synchronous reset, because
no ASAP7 scan flop has an asynchronous one, so each clock must run while its
reset is asserted, and a reset pulse must last at least three periods of its
clock. Those flops clear at the third rising edge after the reset pin falls,
and the first functional edge, called the first cycle after the reset, is the
third rising edge after it rises. An edge that meets the pin's change inside
its setup window may count as the one before or the one after. Assertion is
synchronized as well as release because every flop and clock-gate enable
behind the synchronizer must see the reset as a timed signal. A reset that
reached them without a clock edge could be taken by one flop of a register
and not by the next in the same cycle, and the ring command register would
then pass on a valid command that was never sent. Clock gates are
inferred by synthesis on the enabled register groups that have no reset,
with their test enable on ``scan_en``. A register with a synchronous reset
keeps the free clock, so no inferred gate needs a reset term, and the
instantiated datapath gate takes the synchronized reset in its enable. The
token pipelines of the sequencer's job engines shift only while a token is
in flight or enters. Their valid bits keep the reset, and their other fields
have none, so synthesis gates those fields between jobs. A pipeline's
outputs read valid tokens alone, so a held pipeline cannot be seen at any
port. With ``test_mode`` high the synchronizers are bypassed and the
reset pins reach the flops directly.

The operand, fold and error registers (fde_operands, fde_fold, fde_error)
hold nothing from one slot to the next, so they run on a clock of their
own, ``datapath_clk``, behind the instantiated gate ``u_datapath_gate``.
The gate is that of releases 1.0 and 1.1, and release 1.2 leaves it as it is.
Its enable is the sequencer's busy window ORed with the synchronized core
reset. In the functional mode the gated clock gives exactly these rising
edges of ``clk``:

- every edge at which the core's flops are held in reset, from the third
  after ``rst_n`` falls to the second after it rises;
- in operation, the edges that take a slot's count to offsets 0 to 328,
  the slot length of 320 cycles plus 8. A slot without a window starts its
  count at offset 132, so it gets the edges to offsets 132 to 328. A slot
  that starts before the previous one has reached offset 328 continues the
  run of edges without a gap.

The count is the sequencer's, which runs five cycles ahead of the slot
offsets under Slots, because a job fires five cycles before its offset. It
takes offset 0 two cycles after a window's last sample. The offset 0 of a
slot without a window is where its count would have been 0, and the next
slot's distance from it is counted from there.

Any other edge is an error, and so is a missing one. The registers behind
the gate would not show an extra edge at any port, because each slot fills
them before their first use, so the testbench checks the gated clock itself.

Each SRAM macro has a clock gate of its own between ``clk`` and its clock
pin, and the input buffer macro has one for each of its two clock pins. Each
gate is an instantiated fde_clock_gate with its test enable on ``scan_en``,
and its enable is the enable pin of the macro port that it clocks.

============================== ============== ============ ==========
gate                           macro          clock pin    enable pin
============================== ============== ============ ==========
u_spec_sram_a.u_clock_gate     u_spec_sram_a  ``clk``      ``ce_in``
u_spec_sram_b.u_clock_gate     u_spec_sram_b  ``clk``      ``ce_in``
u_coef_sram.u_clock_gate       u_coef_sram    ``clk``      ``ce_in``
u_input_sram.u_write_gate      u_input_sram   ``wclk``     ``wen_in``
u_input_sram.u_read_gate       u_input_sram   ``rclk``     ``ren_in``
============================== ============== ============ ==========

Each of these clocks gives a rising edge of ``clk`` exactly at the edges that
sample its enable pin high, and at every edge that samples ``scan_en`` high.
It gives no other edge. The macros hold no reset state, so the gates take no
reset term. The enables come from flops that first clear at the third rising
edge after ``rst_n`` falls, and the gated clocks are undefined before the
edge after it. A macro's outputs hold while its clock is stopped, as they do
while its enable is low, so a stopped clock cannot be seen at any port.

The gate testbench checks each of the five clocks at the gate cell's output
and at the macro's clock pin. At each falling edge of ``clk`` it samples the
enable at the macro's pin and ``scan_en`` at the engine's port, which gives
the edge that the next rising edge of ``clk`` must pass or block. The gate
cell's own enable and test enable pins are not used, so a gate whose enable
is tied or taken from another net fails. Sampling at the falling edge holds
because every enable comes from a flop of the rising edge. The testbench
holds ``scan_en`` low. The edges that the test enable gives are checked by
the scan shift simulation of the final netlist, in which each of the five
macro clock pins must rise exactly once in every shift cycle.

The configuration and readback crossings hold for the range of the
``ring_clk`` period that the interface manual gives under Crossings. They
are not functional in the shift mode, where both clocks run at 10 ns.

Core reset alone
^^^^^^^^^^^^^^^^

A core reset clears the sequencer, the window capture state, the output
stage, an adaptation in progress, and the staging and in-force
configuration. Symbols not yet sent are lost, ``sym_valid`` goes low and
``sym_data`` returns to zero. After release the core writes the reset filter
into the 64 coefficient words, one word per cycle, which also clears the
energy profiles, and sets ``L`` to 32. The write ends in the 65th cycle after
the reset. In the first cycle after the reset the core also raises its
reload request, and the ring side answers with a transfer of the held
fields, which takes about three ``ring_clk`` cycles. The engine accepts
windows only when both are done, and the interface manual gives the limit
on that interval. The core pushes ``L = 32`` to the ring side after the
wait that the interface manual gives under Crossings. Window numbering
restarts at 0. The ring side is untouched. Its shift register, held fields
and commands go on, and an update during the core reset is taken by the core
once it is out of reset.

Ring reset alone
^^^^^^^^^^^^^^^^

A ring reset clears the shift register, the held fields, the request and
pending flags and the ring-side copy of ``L``. It withdraws a request that the
core has not acknowledged, drives ``ring_out_cmd`` to idle and
``ring_out_data`` to zero, and ignores ``ring_in_cmd`` until it is released.
The copy of the fields on the crossing is kept, so a core that takes a
request raised before the reset never sees cleared fields. The core keeps
running on its current configuration, with its staging copy, its windows and
its adaptation unchanged. It sees the ring side's copy of ``L`` become
invalid and pushes the current ``L`` again at once.

Modes
^^^^^

======== ======================================= ======================================
mode     case analysis                           use
======== ======================================= ======================================
func     ``scan_en = 0``, ``test_mode = 0``      functional timing
shift    ``test_mode = 1``                       scan shift at 100 MHz on both clocks
======== ======================================= ======================================

``scan_en`` is left free in shift mode so that it is timed as an input and
the shift paths through the clock gates get hold repair. Scan has 16 chains.
Chain 15 holds the ring clock's flops and chains 0 to 14 the core clock's, so
no chain crosses a domain, and no chain ends on the first stage of a
synchronizer.


Floorplan
---------

The outline is a rectangle 1.3 times as wide as it is tall, sized for 46%
utilization (standard cells, taps and macros over the core) at the first
placement after scan insertion, and fixed at RTL freeze. The sizes are given
under Outline below.

Data flows west to east. The input buffer SRAM stands against the west edge
at mid-height, beside the window pins, mirrored so that its pins face east.
The register file sits at the centre with the lanes and the butterfly around
it, because its eight read ports fan out to every lane. The floorplan gives
it an inclusive region, a square at the centre of the core sized for 55%
density. The region holds the file's 768 registers, the read select and
decode found behind the ``rf_read_data`` nets, and the read address registers
where that logic starts. Only members of the region may stand in it, so
buffers of repair and of the clock tree are kept out unless the flow adds them
to it. The clock tree stage adds the file's clock gates and tree buffers after
setup repair. The coefficient SRAM stands in the north-east corner against the
east edge, unmirrored, with its pins facing west onto the lanes. The two spectrum SRAMs stand against the
south edge below the register file, one mirrored, with their pin edges facing
each other across a channel that holds their address and data registers. The
output unit and the symbol pins take the east edge south of the coefficient
SRAM. The sequencer and the ring logic sit below the north edge beside the
clock, ring and scan pins. Macros are placed flush with the core edges with
halos, and never rotated by 90 degrees.

======================= ======= ====================================
pins                    count   edge
======================= ======= ====================================
window input            34      west
symbol output           41      east
clocks, resets, ring    10      north
scan and test           34      north
======================= ======= ====================================

Signals route on M1 to M7. A third of the M7 tracks is kept free for the chip
spine by routing blockages in evenly pitched vertical bands over the whole
block, and the block's own M7 wires and straps use the other two thirds. The
power grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that carry
the supply pins where the chip's M8 and M9 grid lands. The clock enters on
the north edge, and each SRAM clock pin is driven by its own clock gate,
which the register tree clocks and whose output net the tree buffers at the
pin. The root nets of each tree, the clock pin's net and the root
buffer's net, are routed at twice the least spacing and at the least width,
so that no signal wire runs at the least spacing beside the wire that every
register shares. A double width cannot be drawn in this kit. On M4 to M7 a
width may not be an even multiple of the least one, and a wider wire needs
cuts as wide as its metal, which the router does not make. On the layout of run record
Clock root rule the ``clk`` root buffer (BUFx12) drove its loads over 172
um of wire, and the worst slew at a load of a root net was 52.8 ps at SS
and 38.0 ps at FF, under the tree's aim of 60 ps at SS. In the release 2.1
build the same buffer drives 11 loads over about 306 um, and the worst slew
at its loads is 87.5 ps at SS and 66.9 ps at FF, over that aim, while every
register clock pin stays within the limit of 60 ps at TT (58.6 ps). The
cause of the longer root net was not isolated.
SLVT cells are at most 32% of all cells and LVT is the base flavour. No
stage inserts or sizes to a cell of the flow's dont-use list (the xp and
x1p sizes, scan flops, clock gates and DFFHQx4), and only the scan twins and
the clock gates that the scan swap and synthesis put in, and the spare
flops of the spare stage, may stand in the netlist. A functional ECO puts in the scan twin of each register that it
adds, as the scan swap would, and stitches it into a chain of its clock.

The file's wires escape under the spine bands on M2 to M6, and the few on M7
run between the bands. On the layout of run record Register file region, the read nets and the nets of the file's
registers route 1.5 um and 15.7 um on M7 of 2,448 um and 16,294 um in all.
``scan_en`` reaches the scan flops and clock gates through a buffer tree
built at placement, in which the enable pins are halved by location into
groups of at most 48 with a buffer at each group's centre, level by level up
to one buffer at the port.


Spare cells and revision
------------------------

Once the chip's base layers are made, a change to the engine can be built
only in metal. The block therefore carries spare cells for the kinds of
change that control logic commonly gets (a qualifying term, an inverted
condition, a register added to a control path, a delay for hold), and a
read-only revision in the ring's capture word that metal sets. The spares
are standard cells of the LVT flavour, placed and powered like any other
cell, and a change connects them by wires and vias alone.

Spare groups
^^^^^^^^^^^^

Spares stand in groups, each with its own tie-high and tie-low cells. A
lattice group stands at the centre of each cell of a lattice that cuts the
core into equal cells of at most 26 um a side. Control groups cover the
registers of the control units, which the spare stage finds in the global
placement: the sequencer, the ring unit, the configuration crossings, the
input unit and the output unit. Each control group goes to the register
that has the most uncovered registers within 10 um, until every such
register is covered. A group that serves a ``ring_clk`` register also holds
two ``ring_clk`` flops.

================ ============= ============== ===================================
kind             cell          lattice group  control group
================ ============= ============== ===================================
scan flop        SDFHx1        1              2, and 2 on ``ring_clk`` at the ring
NAND2            NAND2x1       2              3
NOR2             NOR2x1        2              3
AOI21            AOI21x1       1              1
AOI22            AOI22x1       1              1
OAI21            OAI21x1       1              1
OAI22            OAI22x1       1              1
XOR2             XOR2x1        1              2
inverter         INVx1         2              3
buffer           BUFx2         2              3
tie-high         TIEHIx1       1              1
tie-low          TIELOx1       1              2
================ ============= ============== ===================================

BUFx2 is the cell that the flow's hold repair inserts, because the kit's
hold buffers are on the dont-use list, so a change mends hold with the same
cell. The counts of the release build are given in the integration notes
(Spare cells).

The spare stage runs after global placement. It places each group's cells
on free sites next to its point, outside the register file's region, the
macro halos and the M7 spine bands, and fixes them before scan stitching and
detailed placement, so that the other cells are legalized around them.
The inputs of the AOI and OAI gates are tied to the group's tie-high cell,
and every other spare gate input and every spare flop's data input to its
tie-low cells, so that the ties share the load and none drives more than 16
pins. Every spare gate output is left open.

A spare flop is a scan flop like every other. Its clock pin is on the root
net of its domain before the clock tree is built, so the tree drives it
like any register, its scan enable is on ``scan_en`` through the enable's
buffer tree, and scan stitching puts it into a chain of its domain by
location. Only its data input is tied. A change that uses a spare flop
therefore keeps its clock and its place in the chain, and reconnects the
data input alone. A spare flop with its scan enable tied low would load its
tied data input in shift and lose every bit behind it in the chain. No chain
ends on a spare flop, so that a change may use any spare flop as the first
stage of a synchronizer.

A spare flop has no reset, unlike every other flop but the synchronizers'.
A change that uses one takes the synchronized reset of its domain into the
data input (a NOR2 of the new data and the reset, for example), unless the
new data is 0 throughout a reset of that domain. Spare flops are the one
exception to the rule that only the scan swap's twins are scan flops
(Floorplan).

The spare check (``scripts/check_spares.py``, in ``make checks``) holds the
final layout to the following, with distances between cell centres.

================================================= =========================
rule                                              limit
================================================= =========================
standard-cell site to a spare of each gate kind   25 um
standard-cell site to a ``clk`` spare flop        25 um
control unit register to a spare of each gate     15 um
kind and to a spare flop of its own domain,
outside the register file's region
``ring_clk`` register to a ``ring_clk`` spare     15 um
flop
spare cells                                       1 to 2% of the routed cells
================================================= =========================

The register file's read address registers belong to the sequencer but
stand in the file's region, where no spare may stand and where global
placement can put them up to about 19 um from the nearest place open to
spares, so they are held to the site rule. The check also holds the ties,
the open outputs, each spare flop's clock, scan enable and chain, the places
of the spares and the revision cells.

Revision cells
^^^^^^^^^^^^^^

The spare stage places the three cells of each revision bit (Configuration,
Revision) abutted in one row beside the register that captures the bit,
tie-low, tie-high and buffer from west to east, and fixes them. The short net
from the selected tie to the buffer then runs on M2 over the other tie's pin.
The tie pins are on M1 and signals route from M2, so a revision change moves
the V1 via from one tie pin to the other and cuts the M2 wire back, and
touches V1 and M2 alone. Every metal-only change that uses spares touches
those layers anyway.

A change in metal
^^^^^^^^^^^^^^^^^

A metal-only change is a script on the routed database that connects spares
and cuts wires, with its RTL and testbench changes as patches applied to a
copy, and a sign-off configuration of its own whose frozen check keeps the
base layers, the pins, the pin order, the outline and the ports. The revision
change of run record Metal-only trial is the first such script.

As an example in the ``clk`` domain, a window start that must also be
refused for one cycle after the configuration is applied takes a spare flop
near the sequencer for the delayed apply pulse, whose data input moves from
the tie to the pulse's net, and a NAND2 and an inverter of the same group for
the new qualifying term, cut into the start net. The spare flop's clock comes
from the tree, so its hold is met as that of any register next to it, and
the new gates only add delay to the start path. The apply pulse is 0
throughout a core reset, so the spare flop needs no reset term. At FF the
spare flop's clock-to-QN is about 27 ps and its data hold under 3 ps, so a
connection from a register beside it meets hold against the 8 ps
uncertainty and the skew of one leaf. A connection across the die meets clock
arrivals that spread from 119 to 143 ps at FF (release 2.0), about 48 ps with
the 5% OCV, and may need buffers of the group, each BUFx2 adding 10 to 12 ps
at FF. The change's own hold run at FF in both modes decides.

As an example in the ``ring_clk`` domain, a copy of the ring side's pending
update flag may be read in bit 59 of the capture word. That bit's shift
register flop loads the reset-masked shift value, which is 0 at a capture.
The change builds ``t = NOR2(NAND2(capture, pending), reset)`` and ORs it
into the flop's data input with a NOR2 and an inverter, all four gates from
the ring group next to the flop, and moves the readers' mask to leave bit 59
out. ``pending`` is a ``ring_clk`` register, so the change makes no crossing.
A status bit from the core would cross into ``ring_clk`` and needs two spare
flops of a ring group as a synchronizer and a crossing entry in the change's
sign-off configuration. The ring runs at 10 ns, so only hold needs a look,
as above.


Sizes and margins
-----------------

Outline
^^^^^^^

The RTL was first frozen at commit 5d3f8d0, at 172.692 x 132.840 um. The
fixes of the second review (the reset synchronizers, the opened active length
and the tail store) added about 2,000 cells, which took the first placement
in that outline to 48.41%. The RTL was therefore frozen again at commit
175b6da with the outline derived anew, 177.255 x 136.350 um, the size that
this netlist gives at 1.3 : 1 and 46% starting utilization. The floorplan
stage takes it as fixed (``frozen_die`` in the flow settings), and the
locked limits hold the die area to it. A later RTL change needs a reason
from a report, a review or a failing test.

The freeze was reopened once, for the window period that the whole sign-off
run on the third layout missed (376 cycles against 256). The streamed
schedule changed the sequencer and its program, the forward transform, the
bin stage, the lanes' operands, the fold, the step and energy drains, the
tail store and the butterfly, and the RTL was frozen a third time at commit
bf858db. The outline was kept, so the placement of this RTL starts at about
47.7% where the outline was derived for 46%.

For release 2.0 the freeze was reopened a second time. The restart of
release 1.2, which was built as a functional ECO from patches, was applied
to the RTL, which then equals the patched copy of release 1.2 byte for byte,
and the RTL was opened for the power revision (Power recovery of release
2.0). The revision puts a clock gate in front of every SRAM clock pin and
enables on the job engines' token pipelines, and the RTL was frozen a fourth
time at commit a76c738. The outline and the pins stay as released, the pins
from a table of release 1.2's positions that the floorplan places.

For release 2.1 the freeze was reopened for the revision wrapper alone,
because chip integration needs to read on the ring which metal revision a
die carries (Revision, under Adaptation). The wrapper, its instance in the
ring unit and the field in bits 63:60 of a capture are the whole change, and
the RTL was frozen a fifth time at commit bddf320. The outline and the pins
stay as released.

The flow sizes the core from the synthesized cell area, the area that the
scan swap adds to every flop, the macros and the taps, divided by the 46%
utilization. The die is 1.3 times as wide as it is tall, the core is inset
from it by 2.16 um on every side, and the core height is rounded to whole
rows of 0.27 um. The figures below are those of the layout of release 1.1
(``make signoff`` at commit 9af4cc7, run record First sign-off of the routed
block, Release 1.1), with the register file's region, the dont-use list in
every stage and the ``scan_en`` tree.

=================================== =============================================
item                                value
=================================== =============================================
die                                 177.255 x 136.350 um (1.30 : 1)
core                                172.935 x 132.030 um, rows 22,829.0 um^2
fakeram7_64x256, 1 off              33.25 x 46.80 um (LEF)
fakeram7_128x64, 2 off              16.72 x 21.60 um each (LEF)
fakeregfile_64x64, 1 off            8.36 x 28.00 um (LEF)
macros                              2,512.5 um^2
synthesized cells                   51,622
placed cells, without taps          53,814 cells, 8,469.4 um^2
utilization at placement            48.44%
routed cells, without fill          59,193 cells
utilization after routing           50.79%
SLVT share after routing            11.7% of the cells
=================================== =============================================

The clock tree and the hold buffers, added from the clock tree stage on,
account for most of the growth of about 5,400 cells after placement.

Each macro has a 2.16 um halo, and the channel between the two spectrum
SRAMs is 14.04 um wide. The spine reservation is a band 3.2 um wide every
9.6 um, starting 3.2 um from the west edge, which blocks 50 of every 150 M7
tracks at the 64 nm pitch. The die holds 19 bands, the last one 1.255 um
wide at x = 176.0 um.

Timing budgets
^^^^^^^^^^^^^^

Every port has a register behind it, so the port paths carry only the pin's
wire and buffer. The external delays count from the mean clock arrival at
the block's registers, so the clock insertion delay drops out and only the
skew of a port register from that mean enters the budget.

============== ======== ========== ============ ==================================
port group     period   external   uncertainty  internal budget
============== ======== ========== ============ ==================================
``win_*``      1.0 ns   500 ps in  30 ps        470 ps, pin to port register D
``sym_*``      1.0 ns   400 ps out 30 ps        570 ps, port register clock to pin
``ring_in_*``  10 ns    4.0 ns in  0.3 ns       5.7 ns, pin to port register D
``ring_out_*`` 10 ns    4.0 ns out 0.3 ns       5.7 ns, port register clock to pin
============== ======== ========== ============ ==================================

On the window bus the 470 ps covers the pin wire, an input buffer, the port
register's setup and any lateness of its clock against the mean, so the
slack is estimated at about 400 ps for a register near the pin. On the
symbol bus the 570 ps covers the output register's clock-to-output delay,
the wire, the output buffer and any lateness of its clock. The minimum
external delay is 0 ps, so hold at every input port requires the path from
the pin to exceed the port register's hold time, 8 ps and any lateness of
its clock against the mean, at FF. The clock tree gives port registers no
branch of their own, so hold at the ports rests on the hold check of the
routed block at FF.

The SRAMs have only a typical timing view, which is derated by 10%, so the
following figures are estimates. A read takes about 240 ps from the macro's
clock pin (218 ps in the view) and an input needs about 55 ps of setup
(50 ps in the view) and about 50 ps of hold at every corner. The read path
into the capture register therefore has about 700 ps for its wire, the
register's setup and the clock skew between macro and register. The next
cycle is left whole for carrying the captured 256-bit coefficient word to
every lane. The 552 macro input pins need hold buffering at every corner.
In the routed block 115 hold buffers stand in the chains that feed them, far
fewer than the five per pin planned (First layout pass at six lanes).

The register file's reads and writes each complete in one cycle from a
registered address, and are reported as the path groups ``rf_read`` and
``rf_write``. Long paths are fixed in the RTL until placed timing at SS,
with scan flops, clock gates, OCV and uncertainty, is within about 5% of the
period.

IR budget
^^^^^^^^^

The specification allows a static drop of 2% on each rail, or 14 mV at the
0.7 V typical supply. The chip's M8 and M9 grid adds its own drop above the
block, so the block's grid aims at about 1% (7 mV), with its sources where
the chip's M8 straps cross the block's M7 straps. Each SRAM macro is taken at
3 mW, or about 4.3 mA, 17 mA for the four. The standard-cell power comes from
the sign-off power run on the sustained workload.

The grid has M5 straps at a pitch of 2.16 um, because the drop along the M2
rails between straps grows with the square of their spacing (run record
Power grid: M5 strap pitch), and M6 straps at 2.7 um, which took the drop at
the input buffer SRAM from 2.12% to 1.51% (run record First sign-off of the
routed block). The release run (``make signoff`` at commit 137c511), fed at
126 VDD and 108 VSS points where the chip's M8 straps, at 19.98 um per net
and seven per engine row, cross the block's M7 straps, measured the
following.

======== ================ ===========================
rail     worst drop       worst point
======== ================ ===========================
VDD      10.4 mV, 1.48%   input buffer SRAM
VSS      8.98 mV, 1.28%   input buffer SRAM
======== ================ ===========================

Both rails meet the 2% limit, and neither meets the 1% aim. The worst point
of both rails is the input buffer SRAM on the west edge, which draws its
power through its M4 pins. The total power in that run is 38.7 mW. The
figures rest on the 3 mW stated for each SRAM and on the chip's M8 pitch
that the integration notes propose, so they are estimates.
