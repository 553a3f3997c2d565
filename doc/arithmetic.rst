Arithmetic
==========

This part of the specification fixes every number that the engine computes. The
reference model follows it bit for bit, and the RTL must match the model exactly.

Notation
--------

* ``a >> n`` is an arithmetic right shift (floor division by ``2^n``), ``a << n`` a left shift.
* ``L(x)`` is the bit length of an unsigned integer: 0 for 0, otherwise
  ``floor(log2 x) + 1``.
* ``sat(x, m)`` is ``min(x, m)``.
* Pixel ``p`` (0 to 4,095) lies in row ``y = p / 64`` and column ``x = p mod 64``.
* Exponents are 16-bit two's complement and are added modulo ``2^16``. Only an image that
  is zero throughout can drive them that far.

Backprojection
--------------

Tables, written by the host:

* ``ROW_COS[y]``, ``ROW_SIN[y]``, ``COL_SIN[x]``, ``COL_COS[x]``: signed 16-bit, 14 fraction bits.
* ``GAUSS[i]``, ``i`` = 0 to 31: unsigned 16-bit weights.

Per event, with the fields of the event link (section Event link of the interface note):

* ``w = max(width, 1)`` and ``recip = floor((2^24 - 1) / w)``, a 24-bit value.

Per pixel ``p`` at ``(y, x)``, with signed integers of unlimited width:

.. code-block:: text

   h      = (COL_SIN[x] * a_x + COL_COS[x] * a_z) >> 14
   t      = (ROW_COS[y] * h) >> 14
   r      = (ROW_SIN[y] * a_y) >> 14
   dot    = t + r
   miss   = |dot - cos_half|
   index  = sat((miss * recip) >> 21, 31)
   weight = GAUSS[index]

``dot`` and ``cos_half`` carry 18 fraction bits, so ``index`` counts eighths of the
angular width. Every intermediate fits in the datapath's widths whatever the inputs:
``h`` 23 bits, ``t`` 24 bits and ``r`` 22 bits signed, ``dot`` 24 bits signed, ``miss``
23 bits unsigned and the product 47 bits.

Each pixel of the counting frame then becomes ``f = sat(f + weight, 2^32 - 1)``. An add
that saturates sets FRAME_SATURATED. The frame keeps its pixel sum ``F_sum`` (44 bits)
and its largest pixel ``F_max``, both 0 after the frame is cleared; ``F_sum`` counts what
was actually added after saturation.

Kernel
------

Tap ``h[i][j]`` (unsigned 16-bit, ``i`` the row and ``j`` the column, 0 to ``K - 1``) is
taken to be ``h[i][j] * 2^-16``. The centre is ``c = (K - 1) >> 1``. At an accepted CLOSE,
with the latched ``K``:

* ``S = sum of h[i][j]`` over all ``K`` x ``K`` taps;
* four quadrant sums over ``i <= c`` or ``i >= c`` crossed with ``j <= c`` or ``j >= c``
  (each includes the centre row and column);
* ``Qmin``, the least of the four.

Convolution
-----------

With ``m(y, x) = 0`` outside the image, for a 16-bit mantissa image ``m``:

.. code-block:: text

   C(y, x) = sum over i, j < K of h[i][j] * m(y + c - i, x + c - j)     (pass one)
   D(y, x) = sum over i, j < K of h[i][j] * m(y + i - c, x + j - c)     (pass two)

Both sums are exact in 40 bits. Pass two is the adjoint of pass one for every ``K``.

Deconvolution
-------------

The estimate is ``e(p) = me(p) * 2^xe`` and the ratio ``r(p) = mr(p) * 2^xr``, with 16-bit
unsigned mantissas.

Start:

.. code-block:: text

   s0      = max(0, L(F_sum) - 16)
   m0      = F_sum >> s0
   xe      = s0 - 12
   me(p)   = m0 for every pixel
   Me      = m0                              (estimate maximum)

Iteration ``n`` = 1 to the iteration count:

.. code-block:: text

   ratio exponent
     n = 1:  xr = L(F_max) - xe - L(m0) - L(Qmin) + 2
     n > 1:  xr = xr_prev + L(Mr_prev) - 15

   pass one, every pixel
     u     = 16 - xe - xr                    (16-bit two's complement)
     q     = floor(f(p) * 2^u / C(p))        (exact, for any u)
     mr(p) = 0 if C(p) = 0, else sat(q, 65535)
     a pixel with C(p) > 0 and q > 65535 counts one ratio saturation
     Mr    = the largest mr(p)

   pass two, every pixel
     v     = max(0, L(Me) + L(Mr) + L(S) - 16)
     me(p) = (me(p) * D(p)) >> v
     xe    = xe + xr - 16 + v
     Me    = the largest me(p)

The bound of pass two holds because ``me * D <= Me * Mr * S < 2^(L(Me) + L(Mr) + L(S))``, so
``me(p)`` always fits in 16 bits and needs no saturation. The first ratio exponent
covers the border: the kernel sum that a pixel sees is at least ``Qmin``, the estimate is
``m0 * 2^xe``, and so every first ratio is below ``2^16`` mantissa steps.

The saturation count of a result is the number of saturated ratios over all its pass-one
passes, held at 65,535. The result is ``me`` with exponent ``xe`` after the last pass two.

Error budget
------------

The reference model also runs the same iterations in floating point from the same frame
and kernel (taps ``h * 2^-16``, no saturation) and reports the largest difference between
the two results, relative to the floating-point image's maximum. We aim at 1% over the
interior of the image and 2% over the border band of width ``c``.

The model shows these cases that miss the aim:

* A kernel whose centre tap and one quadrant are zero gives ``Qmin = 0``. The first ratio
  exponent is then about 16 bits too coarse, every first ratio is 0 and the result is
  blank.
* A kernel whose lightest quadrant is much smaller than ``S`` (an even kernel with a light
  corner tap) leaves the first ratios with a few bits, and the second iteration
  saturates. One such 2x2 kernel gives 20% interior error.
* A sparse frame whose ratio maximum falls sharply between iterations keeps too coarse a
  ratio exponent for one iteration, since the rule for ``n > 1`` moves it by the previous
  maximum only. Three point events with ``K = 2`` give 2.4% interior error.
* The pass-two shift ``v`` is set by the bound ``Me * Mr * S``. Once the largest ratio sits
  at a pixel where the estimate has fallen far below the frame, often a pixel of a few
  counts with an estimate of 0, the largest product ``me * D`` stays 4 to 9 bits below that
  bound. The estimate's maximum then falls to a few hundred mantissa steps or fewer, and
  rounding in the 16-bit mantissas builds up over the iterations. A camera frame of 25
  cones under a 5x5 Gaussian kernel gives 1.2% interior error after five iterations, and
  one of 21 cones gives 1.1% interior and 1.3% border error after 14 iterations (run 70).
  In the first, the ratio maximum also more than doubles between iterations and seven
  ratios saturate in iterations 2 to 4, since the rule for ``n > 1`` keeps one bit above
  the previous maximum. The second has no saturation.
