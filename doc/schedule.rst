Engine schedule
===============

The update engine and the smoother run their per-symbol programs as modulo schedules on
shared units: ``MUL_COUNT`` multipliers, three float adders, one reciprocal and two
fixed-point ALUs. ``scripts/gen_schedule.py`` reads the programs of the model, schedules them,
allocates the register file, runs the resulting tables cycle by cycle against the model's
interpreter and writes ``rtl/cas_schedule_pkg.sv`` and this note. The tables below are its
output and are rewritten with it.

Units and latencies
-------------------

Every unit has a registered operand select. An operation is issued in the cycle its operands
are selected, and its result leaves the unit a fixed number of cycles later. Every unit
forwards that last stage into the operand selects of the same cycle and writes the register
file at its end. A reader in a later cycle takes the value from the register file.

========== ========================================================= ============ =========
unit       stages                                                    issue to use forwarded
========== ========================================================= ============ =========
multiplier select, 16x16 product, round or normalize and saturate    2            yes
adder      select, align and add, normalize and saturate             2            yes
reciprocal select, seed and first product, Newton product, normalize 3            yes
ALU        select, sum and saturate or wrap, result register         2            yes
========== ========================================================= ============ =========

The reciprocal's latency of 3 cycles counts from its operand select, so a reciprocal issued
on the output of an adder adds 3 cycles to the chain.
The error of a symbol reaches the multiplier of lane 0 (timing) or lane 1 (phase) directly in
the multiply stage, 8 cycles after the predict, so that the next predicted position is in its
register 10 cycles after the last one.

Initiation intervals
--------------------

======== ========= =============== =========== ====== =========
pass     MUL_COUNT cycles a symbol lower bound stages registers
======== ========= =============== =========== ====== =========
forward  2         13              13          4      30
forward  3         10              10          3      24
forward  4         10              10          3      24
backward 2         12              12          4      21
backward 3         8               8           5      25
backward 4         6               6           7      37
======== ========= =============== =========== ====== =========

The lower bound is the larger of the recurrence bound and the resource bound. Both passes
reach it at every ``MUL_COUNT``.


Loops
-----

The forward pass has two recurrences per track. The covariance recurrence closes through
``ab``, ``t``, ``w``, ``m1`` and ``a_next``: three adds and two products, 10 cycles, with no
slack at an interval of 10. The path through the reciprocal (``s``, ``is``, ``m1``,
``a_next``) takes 9. The state recurrence runs from the predict through the front end (8
cycles) and the ``position_next`` product (2 cycles) to the next predict. The backward pass
closes its state recurrence through ``dt``, ``m00`` and the sum in 6 cycles; the covariance
terms of each symbol come from memory, so they only need throughput.

Forward pass, MUL_COUNT 2 (interval 13)
---------------------------------------

Cells give the operation as track and name, and after the slash the stage, that is the
symbol's delay in kernel passes. Memory cells give the request.

===== ========== ======== ======= ================= ========== ============== ========== ====== ====== ========= ========== ========== ==========
unit  0          1        2       3                 4          5              6          7      8      9         10         11         12
===== ========== ======== ======= ================= ========== ============== ========== ====== ====== ========= ========== ========== ==========
mul0  T.af/2     P.m3/1   T.m1/1  T.position_next/1 T.m2/1     T.position_f/1 P.bb/0     T.bb/1 P.m1/0 T.m3/1    T.t/0      T.k0/0     T.rate_f/1
mul1  T.bf/3     P.bf/2   P.v/0   P.position_next/1 P.t/0      P.position_f/1 P.af/1     P.k0/0 P.m2/0 P.k1/0    T.v/0      T.k1/0     P.rate_f/1
add0  T.c_next/2 T.kk/1   T.cq/1  P.cf/1            T.a_next/1 P.c_next/1     T.s/0      ..     T.ab/0 P.cq/0    P.b_next/0 T.cf/1     T.w/0
add1  P.g/0      P.s/0    P.ab/0  ..                ..         ..             T.b_next/1 ..     T.g/0  ..        ..         P.a_next/0 P.kk/0
add2  ..         ..       ..      ..                ..         ..             P.w/0      ..     ..     ..        ..         ..         ..
rcp   ..         ..       ..      ..                P.is/0     ..             ..         ..     T.is/0 ..        ..         ..         ..
alu0  ..         T.base/1 ..      ..                ..         ..             ..         ..     ..     ..        ..         ..         ..
alu1  ..         P.base/1 ..      ..                ..         ..             ..         ..     ..     ..        ..         ..         ..
means ..         ..       write/2 ..                ..         ..             ..         ..     ..     ..        ..         ..         ..
covar ..         ..       ..      write/3           ..         ..             ..         ..     ..     ..        ..         ..         ..
front ..         ..       ..      ..                ..         ..             ..         ..     ..     predict/0 ..         ..         ..
===== ========== ======== ======= ================= ========== ============== ========== ====== ====== ========= ========== ========== ==========

State loop, each track: predict at 9, error at 17, ``position_next`` issued at 16
and 16 with the error in its multiply stage, next predict at 22.

Covariance loop, timing track: ``ab`` 8, ``t`` 10, ``w`` 12, ``m1`` 15, ``a_next`` 17; ``a`` of the next symbol is ready at 19,
11 cycles after ``ab``. Through the reciprocal: ``s`` 6, ``is`` 8.

Covariance loop, phase track: ``ab`` 2, ``t`` 4, ``w`` 6, ``m1`` 8, ``a_next`` 11; ``a`` of the next symbol is ready at 13,
11 cycles after ``ab``. Through the reciprocal: ``s`` 1, ``is`` 4.

Forward pass, MUL_COUNT 3 (interval 10)
---------------------------------------

Cells give the operation as track and name, and after the slash the stage, that is the
symbol's delay in kernel passes. Memory cells give the request.

===== ======= ========== ======== ====== ================= ====== ============== ========== ========== ======
unit  0       1          2        3      4                 5      6              7          8          9
===== ======= ========== ======== ====== ================= ====== ============== ========== ========== ======
mul0  T.k0/1  T.bb/1     P.t/0    T.m3/1 T.position_next/1 T.t/0  T.position_f/1 T.rate_f/1 P.k0/0     T.m1/0
mul1  T.k1/1  ..         P.v/0    ..     P.position_next/1 T.v/0  P.m1/0         P.k1/0     P.m3/0     T.m2/0
mul2  ..      ..         P.af/2   P.bf/2 P.bb/0            P.m2/0 P.position_f/1 P.rate_f/1 T.bf/1     T.af/1
add0  P.s/0   T.a_next/1 T.kk/1   T.s/0  P.w/0             T.cf/1 P.cq/0         T.w/0      P.a_next/0 T.cq/0
add1  P.ab/0  T.b_next/1 P.cf/1   T.ab/0 P.c_next/1        ..     ..             T.c_next/1 P.b_next/0 ..
add2  P.g/0   ..         P.kk/1   T.g/0  ..                ..     ..             ..         ..         ..
rcp   ..      ..         P.is/0   ..     ..                T.is/0 ..             ..         ..         ..
alu0  ..      ..         T.base/1 ..     ..                ..     ..             ..         ..         ..
alu1  ..      ..         P.base/1 ..     ..                ..     ..             ..         ..         ..
means write/2 ..         ..       ..     ..                ..     ..             ..         ..         ..
covar ..      ..         ..       ..     ..                ..     write/2        ..         ..         ..
front ..      ..         ..       ..     ..                ..     ..             predict/0  ..         ..
===== ======= ========== ======== ====== ================= ====== ============== ========== ========== ======

State loop, each track: predict at 7, error at 15, ``position_next`` issued at 14
and 14 with the error in its multiply stage, next predict at 17.

Covariance loop, timing track: ``ab`` 3, ``t`` 5, ``w`` 7, ``m1`` 9, ``a_next`` 11; ``a`` of the next symbol is ready at 13,
10 cycles after ``ab``. Through the reciprocal: ``s`` 3, ``is`` 5.

Covariance loop, phase track: ``ab`` 0, ``t`` 2, ``w`` 4, ``m1`` 6, ``a_next`` 8; ``a`` of the next symbol is ready at 10,
10 cycles after ``ab``. Through the reciprocal: ``s`` 0, ``is`` 2.

Forward pass, MUL_COUNT 4 (interval 10)
---------------------------------------

Cells give the operation as track and name, and after the slash the stage, that is the
symbol's delay in kernel passes. Memory cells give the request.

===== ====== ======= ======== ========== ================= ====== ============== ========== ========== ==========
unit  0      1       2        3          4                 5      6              7          8          9
===== ====== ======= ======== ========== ================= ====== ============== ========== ========== ==========
mul0  ..     T.m1/1  P.t/0    ..         T.position_next/1 T.m3/1 T.position_f/1 T.t/0      T.rate_f/1 ..
mul1  T.bb/1 T.m2/1  P.v/0    P.af/2     P.position_next/1 P.bb/0 P.position_f/1 T.v/0      P.k1/0     ..
mul2  T.k1/1 T.bf/2  T.af/2   P.bf/2     ..                ..     P.m1/0         P.rate_f/1 P.k0/0     P.m3/0
mul3  T.k0/1 ..      ..       ..         ..                ..     P.m2/0         ..         ..         ..
add0  P.ab/0 T.cq/1  T.kk/1   T.a_next/1 P.w/0             T.s/0  P.cq/0         T.cf/1     P.a_next/0 T.w/0
add1  P.g/0  P.s/0   P.kk/1   T.b_next/1 P.c_next/1        T.ab/0 ..             ..         P.b_next/0 T.c_next/1
add2  ..     ..      P.cf/1   ..         ..                T.g/0  ..             ..         ..         ..
rcp   ..     ..      ..       P.is/0     ..                ..     ..             T.is/0     ..         ..
alu0  ..     ..      T.base/1 ..         ..                ..     ..             ..         ..         ..
alu1  ..     ..      P.base/1 ..         ..                ..     ..             ..         ..         ..
means ..     write/2 ..       ..         ..                ..     ..             ..         ..         ..
covar ..     ..      ..       ..         ..                ..     write/2        ..         ..         ..
front ..     ..      ..       ..         ..                ..     ..             predict/0  ..         ..
===== ====== ======= ======== ========== ================= ====== ============== ========== ========== ==========

State loop, each track: predict at 7, error at 15, ``position_next`` issued at 14
and 14 with the error in its multiply stage, next predict at 17.

Covariance loop, timing track: ``ab`` 5, ``t`` 7, ``w`` 9, ``m1`` 11, ``a_next`` 13; ``a`` of the next symbol is ready at 15,
10 cycles after ``ab``. Through the reciprocal: ``s`` 5, ``is`` 7.

Covariance loop, phase track: ``ab`` 0, ``t`` 2, ``w`` 4, ``m1`` 6, ``a_next`` 8; ``a`` of the next symbol is ready at 10,
10 cycles after ``ab``. Through the reciprocal: ``s`` 1, ``is`` 3.

Backward pass, MUL_COUNT 2 (interval 12)
----------------------------------------

Cells give the operation as track and name, and after the slash the stage, that is the
symbol's delay in kernel passes. Memory cells give the request.

===== ======= ============= ============= ======= ======= ======= ======= ======= =================== ====== =================== ======
unit  0       1             2             3       4       5       6       7       8                   9      10                  11
===== ======= ============= ============= ======= ======= ======= ======= ======= =================== ====== =================== ======
mul0  T.h0/2  P.g11/2       P.g10/2       T.g11/2 P.ac/1  P.m01/2 P.m00/2 T.m01/2 T.m00/2             T.u1/1 T.ac/0              P.u0/1
mul1  T.g10/2 P.h1/2        P.h0/2        T.h1/2  P.bb/1  P.m11/2 P.m10/2 T.m11/2 T.m10/2             T.bb/0 T.u0/1              P.u1/1
add0  P.a2/1  ..            P.ap/1        P.g01/2 P.g00/2 T.g01/2 P.d/1   ..      T.ap/0              ..     P.bp/0              ..
add1  T.d/1   ..            P.cp/1        T.ab/0  T.g00/2 ..      ..      ..      T.cp/0              ..     P.ab/0              ..
add2  ..      ..            ..            ..      T.bp/0  ..      T.a2/0  ..      ..                  ..     ..                  ..
rcp   ..      ..            ..            ..      ..      ..      T.id/1  ..      P.id/1              ..     ..                  ..
alu0  ..      P.predicted/2 T.predicted/2 P.dr/2  P.dt/2  T.dr/2  T.dt/2  ..      P.position_s_next/2 ..     T.position_s_next/2 ..
alu1  ..      ..            ..            ..      ..      ..      ..      ..      P.rate_s_next/2     ..     T.rate_s_next/2     ..
means ..      write/3       ..            ..      ..      ..      ..      ..      read/1              ..     ..                  ..
covar read/0  ..            ..            ..      ..      ..      ..      ..      ..                  ..     ..                  ..
===== ======= ============= ============= ======= ======= ======= ======= ======= =================== ====== =================== ======

State loop, timing track: ``dt`` 30, ``m00`` 32, ``position_s_next`` 34, next ``dt`` at 42. Reads: means 20, covariances 0;
smoothed means written at 37.

State loop, phase track: ``dt`` 28, ``m00`` 30, ``position_s_next`` 32, next ``dt`` at 40. Reads: means 20, covariances 0;
smoothed means written at 37.

Backward pass, MUL_COUNT 3 (interval 8)
---------------------------------------

Cells give the operation as track and name, and after the slash the stage, that is the
symbol's delay in kernel passes. Memory cells give the request.

===== ======= ======= ======= ======= =================== =================== ============= =============
unit  0       1       2       3       4                   5                   6             7
===== ======= ======= ======= ======= =================== =================== ============= =============
mul0  P.bb/1  P.ac/1  T.m11/3 T.m00/3 T.ac/1              T.u0/2              T.g11/2       T.g10/2
mul1  P.u0/2  P.m01/3 P.m00/3 T.m01/3 T.bb/1              P.g11/2             P.g10/2       T.h0/2
mul2  P.u1/2  P.m11/3 P.m10/3 T.m10/3 T.u1/2              P.h1/2              P.h0/2        T.h1/2
add0  T.a2/1  T.g00/3 T.ap/1  P.ab/0  ..                  P.a2/0              T.ab/0        P.ap/0
add1  P.g00/3 T.g01/3 T.cp/1  P.bp/0  ..                  ..                  T.bp/0        P.g01/2
add2  ..      ..      ..      P.d/1   ..                  ..                  T.d/1         P.cp/0
rcp   T.id/2  ..      ..      ..      ..                  P.id/1              ..            ..
alu0  T.dr/3  T.dt/3  ..      ..      P.position_s_next/3 T.position_s_next/3 P.predicted/2 T.predicted/2
alu1  P.dt/3  ..      ..      ..      P.rate_s_next/3     T.rate_s_next/3     ..            P.dr/2
means write/4 ..      ..      read/2  ..                  ..                  ..            ..
covar read/0  ..      ..      ..      ..                  ..                  ..            ..
===== ======= ======= ======= ======= =================== =================== ============= =============

State loop, timing track: ``dt`` 25, ``m00`` 27, ``position_s_next`` 29, next ``dt`` at 33. Reads: means 19, covariances 0;
smoothed means written at 32.

State loop, phase track: ``dt`` 24, ``m00`` 26, ``position_s_next`` 28, next ``dt`` at 32. Reads: means 19, covariances 0;
smoothed means written at 32.

Backward pass, MUL_COUNT 4 (interval 6)
---------------------------------------

Cells give the operation as track and name, and after the slash the stage, that is the
symbol's delay in kernel passes. Memory cells give the request.

===== ======= ======= ======= ============= =================== ===================
unit  0       1       2       3             4                   5
===== ======= ======= ======= ============= =================== ===================
mul0  P.ac/2  P.u0/3  T.m00/5 P.m00/4       T.u1/3              P.g10/3
mul1  P.bb/2  P.u1/3  T.m01/5 P.m01/4       T.u0/3              P.g11/3
mul2  T.h1/4  T.g10/4 T.m10/5 P.m10/4       T.g11/4             P.h0/3
mul3  T.bb/2  T.ac/2  T.m11/5 P.m11/4       T.h0/4              P.h1/3
add0  P.bp/1  P.g00/4 P.a2/1  T.a2/1        P.ap/1              T.ap/1
add1  T.g00/5 P.g01/4 P.d/2   T.d/2         ..                  P.cp/0
add2  T.g01/5 T.bp/1  T.cp/1  ..            T.ab/0              P.ab/0
rcp   ..      T.id/3  ..      ..            P.id/2              ..
alu0  T.dt/5  P.dt/4  ..      T.predicted/4 T.position_s_next/5 P.position_s_next/4
alu1  T.dr/5  P.dr/4  ..      P.predicted/3 T.rate_s_next/5     P.rate_s_next/4
means ..      write/6 ..      ..            ..                  read/2
covar read/0  ..      ..      ..            ..                  ..
===== ======= ======= ======= ============= =================== ===================

State loop, timing track: ``dt`` 30, ``m00`` 32, ``position_s_next`` 34, next ``dt`` at 36. Reads: means 17, covariances 0;
smoothed means written at 37.

State loop, phase track: ``dt`` 25, ``m00`` 27, ``position_s_next`` 29, next ``dt`` at 31. Reads: means 17, covariances 0;
smoothed means written at 37.

