.. ============================================================================
.. algorithms.rst  Statistics, ESAO and solver arithmetic
.. ============================================================================

======================================
Tamega-ALF statistics and solver rules
======================================

Every figure that leaves the block follows from the integer rules below. The
reference model and the RTL compute exactly these values. ``>>`` is an
arithmetic shift right (floor), ``sat32`` limits a value to -2^31 .. 2^31-1,
and ``bitlen(x)`` is the number of bits of a non-negative x (0 for 0).

1 Correlation statistics
========================

1.1 Tap values
--------------

For a centre at row y and column x of a frame, with s the deblocked samples:

======  ==========================================
Value   Sum
======  ==========================================
t0      s(y-3, x)   + s(y+3, x)
t1      s(y-2, x)   + s(y+2, x)
t2      s(y-1, x-1) + s(y+1, x+1)
t3      s(y-1, x)   + s(y+1, x)
t4      s(y-1, x+1) + s(y+1, x-1)
t5      s(y, x-3)   + s(y, x+3)
t6      s(y, x-2)   + s(y, x+2)
t7      s(y, x-1)   + s(y, x+1)
t8      s(y, x)
======  ==========================================

t0 to t7 are 11 bits and t8 is 10 bits, all unsigned. o is the original
sample at the centre.

1.2 Terms
---------

Each centre gives 54 products. Term k for k = 0 to 44 is t_i * t_j for the
pair (i, j), i <= j, in row-major order of the upper triangle, so term 0 is
(0,0), term 8 is (0,8), term 9 is (1,1) and term 44 is (8,8). Term 45 + i is
t_i * o. Lane n of L = 18 computes terms 3n, 3n+1 and 3n+2.

A frame's term is the sum over its centres (34 bits, unsigned).

1.3 Classes
-----------

A Y frame belongs to its CTU's luma region (class 0 to 15). Cb frames are
class 16 and Cr frames class 17. With Wc and Hc the picture size in CTUs,
rw = ((Wc + 1) / 4) * 64 and rh = ((Hc + 1) / 4) * 64 (integer division). A
CTU at luma position (x, y) has region column min(3, x / rw), or 3 when rw is
0, and region row min(3, y / rh), or 3 when rh is 0. Its region number is
entry 4*row + column of (0, 1, 4, 5, 15, 2, 3, 6, 14, 11, 10, 7, 13, 12, 9, 8).

A class statistic is the sum of its frames' terms over the picture, kept in
64 bits. A class that no frame of the picture reached has all terms 0.

2 ESAO statistics and decision
==============================

2.1 Class and band
------------------

For every centre, with sc its deblocked value and sn its eight neighbours in
the 3x3 square, the ESAO class is 8 + sum(sign(sc - sn)), from 0 to 16. The
band is sc >> 6, from 0 to 15. The error is o - sc.

Entry (comp, class, band) holds the count of its centres (23 bits) and the sum
of their errors (34 bits, signed).

2.2 Offsets
-----------

For a band count N of 16, 8, 4, 2 or 1, folded band b (0 to N-1) holds the
sums n and e over bands b*16/N to (b+1)*16/N - 1. Its offset is 0 when n is
0, and otherwise

    q = (2*|e| + n) / (2*n)      (integer division)
    offset = sign(e) * min(7, q)

2.3 Cost and choice
-------------------

With lambda the component's lambda (luma for Y, chroma for Cb and Cr), each
folded band of each class costs

    n * offset^2 - 2 * offset * e + lambda * bits(offset)

where bits(0) = 1 and bits(v) = abs(v) + 2 otherwise. J(N) is the sum over the
17 classes and N bands plus 3 * lambda. The chosen N is the one with the
least J(N); a tie goes to the smaller N. ESAO is on for the component when its
enable is 1 and the least J(N) is negative.

All these sums are exact. They fit in 56 bits, signed.

3 ALF solver
============

3.1 Normalization
-----------------

A fit takes a statistic of 45 autocorrelation terms R_ij (i <= j, R_ji = R_ij)
and 9 cross terms r_i, all non-negative. With m the largest of the 54 values,
s = max(0, bitlen(m) - 31). Then A_ij = R_ij >> s and b_i = r_i >> s, all
below 2^31.

3.2 LDL^T
---------

For i = 0 to 8, in order:

1. For j = 0 to i-1:

   - W_ij = sat32(A_ij - ((sum over k < j of W_ik * L_jk) >> 24))
   - L_ij = sat32((W_ij * P_j) >> (37 - e_j))

2. D_i = A_ii - ((sum over k < i of W_ik * L_ik) >> 24).
3. If D_i <= A_ii >> 16, the fit is singular.
4. Otherwise e_i = 31 - bitlen(D_i) and P_i = (2^61 - 1) / (D_i << e_i), an
   integer division whose quotient lies between 2^30 and 2^31.

L carries 24 fraction bits and W and D the scale of A. Sums are exact;
products of 32-bit values are 64 bits and the sums stay within 68 bits. A
singular fit stops and gives the identity filter. The threshold lies well
above the rounding noise of D (about A_ii / 2^21), so a rank-one statistic
such as a flat picture is always found singular, while the pivots of smooth
content, whose statistics are not mean-removed, stay above it.

3.3 Substitution and rounding
-----------------------------

1. For i = 0 to 8: z_i = sat32(b_i - ((sum over k < i of L_ik * z_k) >> 24)).
2. For i = 0 to 8: y_i = sat32((z_i * P_i) >> (45 - e_i)), with 16 fraction
   bits.
3. For i = 8 down to 0: c_i = sat32(y_i - ((sum over k > i of L_ki * c_k) >> 24)),
   with 16 fraction bits.
4. q_i = sign(c_i) * ((abs(c_i) + 512) >> 10), the coefficient in 1/64 rounded
   half away from zero.
5. q_0 to q_7 are clipped to -64 .. 63, and q_8 = 64 - 2 * (q_0 + ... + q_7).

The identity filter is q_0 to q_7 = 0 and q_8 = 64.

3.4 Distortion
--------------

For a fit with coefficients q on its normalized statistic:

::

    E(q)  = sum over i of q_i^2 * A_ii + 2 * sum over i < j of q_i * q_j * A_ij
            - 128 * sum over i of q_i * b_i
    dD'   = E(q) - E(identity),  where E(identity) = 4096 * A_88 - 8192 * b_8
    dD    = (dD' << s) >> 8

dD is the change of squared error against no filter, in units of 1/16 of a
squared sample. A singular fit has dD = 0. dD fits in 64 bits, signed.

3.5 Region merging
------------------

Luma groups are runs of consecutive region numbers. The statistic of a group
is the sum of its regions' statistics. The merge starts with 16 groups of one
region each. Each step merges the adjacent pair of groups whose merge cost,
dD of the pair's union minus the dD of each of the two groups, is least; a
tie goes to the lower region numbers. It goes on to one group. Dsum(F) is the
sum of the groups' dD when F groups remain.

3.6 Filter count and rate
-------------------------

For luma, J(F) = Dsum(F) + 16 * lambda_luma * (19 + 56 * F). The chosen F is
the one with the least J(F); a tie goes to the smaller F. Luma ALF is on when
its enable is 1 and J(F) is negative. The filters are the groups of the
chosen F in region order, so filter 0 holds region 0, and the map gives each
region its group's index.

For Cb and Cr, the class is fitted alone, J = dD + 16 * lambda_chroma * 56,
and ALF is on when the enable is 1 and J is negative, with a filter count of
1 and filter index 0.

J is exact and fits in 72 bits, signed.
