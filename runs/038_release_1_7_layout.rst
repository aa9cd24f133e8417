================================================
Run 038: Release 1.7 Layout and the Withdrawn
================================================

1 Run
=====

Releases 1.0 to 1.5 keep the input port that can stall a sender, and
release 1.6 cannot take their slot of 223.328 x 139.590 µm. Release 1.7
lays the mended RTL of release 1.6 out with release 1.4's settings in
that slot (``make RELEASE=1.7``, ``build/ready1250``, 8 threads), and the
withdrawn releases stay buildable for the slot and ports that later
releases take from them.

2 First Layout
==============

With release 1.4's settings unchanged (commit 18954ff) the layout took
3 min 39 s and met timing in the flow:

::

   ECO after: setup 20.0 ps (TNS 0.0), hold 13.6 ps (TNS 0.0)
   Recovery swapped: SLVT 1.3%, RVT 95.6% (R 58537 L 1861 SL 825), setup 9.7 ps, hold 13.6 ps

The slot's clock rule failed (``make clock-arrival RELEASE=1.7``):

::

   SS     flip-flops         349.3      339.3     +10.0
   SS     port registers     348.6      341.9      +6.7
   FF     flip-flops         199.8      184.1     +15.7
   FF     port registers     200.7      186.9     +13.8
   clock arrival: failed (tolerance 10 ps)

3 Cause
=======

The placement is release 1.4's within 0.6% (HPWL 340,159 against
342,142 µm, the same 11,844 registers), but the tree builder clustered
the sinks differently. Its log for both trees:

=================================  ============  ============
Figure                             1.4           1.7, first
=================================  ============  ============
Clock buffers                      841           689
Leaf buffers                       676           537
Buffers driving 31 loads or more   38            196
Largest fanout listed              39            52
Largest slew at a register (ps)    37.9          49.5
Latency in the builder (ps)        349.7-370.3   354.3-375.3
=================================  ============  ============

The fanouts come from the builder's fanout listing, which it cuts short
after the largest few. Fewer, fuller leaves drive a slower edge into each register, and every
register's arrival moved later by about the same amount.

4 Fix
=====

Two settings that bound the leaf load were tried on the same placement,
each in a trial folder with its own build:

====================================  ==========  ==========  ============  ============  =========
Setting (``CTS_ARGS``)                Leaves      Slew (ps)   Builder skew  FF flops      Taken
====================================  ==========  ==========  ============  ============  =========
``-max_sink_slew 47`` (aim 37.6 ps)   680         37.7        43.1          +9.8          no
``-sink_clustering_size 24``          747         38.1        22.9          +6.4          yes
====================================  ==========  ==========  ============  ============  =========

The slew aim met the rule by 0.2 ps and doubled the builder's skew. The
cluster cap of 24 registers, the load of release 1.4's fuller leaves,
gives release 1.4's tree shape. It stands in
``flow/config_1250_ready.mk`` (commit 1ad16e0), and ``make RELEASE=1.7``
rebuilt the trial's DEF byte for byte (2861ca2b):

::

   SS     flip-flops         338.7      339.3      -0.6
   SS     port registers     336.8      341.9      -5.1
   FF     flip-flops         190.5      184.1      +6.4
   FF     port registers     192.0      186.9      +5.1
   clock arrival: passed (tolerance 10 ps)
   Recovery swapped: SLVT 1.3%, RVT 95.3% (R 58906 L 2127 SL 791), setup 9.5 ps, hold 13.7 ps

5 Withdrawn Releases
====================

A clean clone of commit 5406fa1, which adds release 1.7 and changes no
input of the earlier layouts (make gives them the same 35 variables as
before), rebuilt every earlier release with ``make release-layout
RELEASE=R THREADS=4``, and each DEF came out byte-identical to its
release's:

::

   8acd3d03  build/flow/.../8_recover.def          (1.0)
   bff94338  build/flow/.../9_broadcast.def        (1.1)
   46c37afd  build/grade1250/.../8_recover.def     (1.2)
   4f6df8f4  build/spares1250/.../8_recover.def    (1.3 base)
   6a375f39  build/spares1250/.../9_jobstart.def   (1.3)
   4ba63003  build/power1250/.../8_recover.def     (1.4)
   902c1d7d  build/compact/.../8_recover.def       (1.5)
   570ad116  build/compact1333/.../8_recover.def   (1.6)

The withdrawn releases were not signed off again.
