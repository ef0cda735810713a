Antenna probe on the filled layouts
===================================

The kit's antenna deck judges a gate against its limit with protection
diode (a cumulative metal ratio of 20,000) once any diffusion stands on the
whole net, a driver's output included, even where only a higher metal joins
that driver to the gate's wire, which does not protect the gate while that
metal is not yet made. On signal nets, which all have a driver, it thus
applies the limit without diode (200) to none. Runs 33 and 34 read both
releases' filled GDS with a stricter reading of the kit's deck, as a probe
beside sign-off: a copy of the deck, made at run time outside the
repository, in which each layer's ratio counts a gate as protected only
where diffusion of over 0.16 um2 is joined to it through that layer and the
ones below, and the limit without diode applies to every gate. The limits
stay the kit's: a cumulative metal ratio of 200 (Ant.b) and a cumulative via
ratio of 20 (Ant.d).

The copy was first seen to fail on a bad input: a small layout of two gates
of 0.065 um2, one with 20 um2 of Metal2 on its gate (ratio about 300) and one
with 1 um2 (about 15). It marked the first gate in Ant.b on Metal2 and every
layer above, as the cumulative rule does, and not the second.

=====  ===========================  =========  ===========  =======
run    layout                       markers    elapsed      memory
=====  ===========================  =========  ===========  =======
33     release 1.1's final GDS      0          30 min 32 s  6.4 GB
34     release 1.0's final GDS      0          31 min 18 s  6.3 GB
=====  ===========================  =========  ===========  =======

Both ran with the workspace at 4c73811, on its build, whose final DEFs are
byte-equal to the releases' (sha256 3bd59219f7b5612d for release
1.0, 79e62fec31ee7a2d for release 1.1), side by side on the machine, from
21:53 to 22:26 UTC, in one KLayout process each. The deck read the whole die
(2518.08 x 1806.84 um) and found no marker in any antenna rule (Ant.a to Ant.i).

Not covered: the probe judges the block alone. The nets that cross the
block's edge are completed by the chip, whose own antenna run judges them
with the LEF's antenna data (dseq integration notes, section Antennas).
