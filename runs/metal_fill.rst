metal_fill
==========

The kit's density rules ask for 35 to 55% Activ, at least 15% GatPoly, 35 to 60% on Metal1 to
Metal5 and 25 to 70% on the top metals, over the whole die. Fill cells fill the rows, and no
device layer may lie over a cell, so Activ and GatPoly fill can only go outside the rows: the
macro halos, the channels, the space under the core ring and the bond pad zone, 1.71 mm2 in all.

The first stream filled every layer with one size of square at a fixed pitch, and Activ and
GatPoly in tiles of 24 um. The stream's own sums of each cell's area times its placements,
which count wire over a cell twice, gave::

  before fill        Activ 30.5 %   GatPoly 11.2 %
  after fill         Activ 33.6 %   GatPoly 14.5 %   Metal2 30.1 %

The fixed pitch left Metal2, on which the router put little wire, short, and the Activ and
GatPoly squares reached only about 60% of the density of their pattern in the narrow free
areas. The stream now sets each metal's pitch from its own drawn density and free area, fills
what the large squares leave with small ones, centres every square in its pitch, and gives
GatPoly as many 48 um tiles as its global density needs before Activ takes the rest.

=========  ===========  ===========
layer      first fill   final fill
=========  ===========  ===========
Activ      33.6 %       37.5 %
GatPoly    14.5 %       16.1 %
Metal1     42.9 %       44.4 %
Metal2     30.1 %       39.2 %
Metal3     46.4 %       47.7 %
Metal4     48.4 %       48.5 %
Metal5     47.1 %       48.8 %
TopMetal1  45.4 %       41.1 %
TopMetal2  44.9 %       40.7 %
=========  ===========  ===========

These are the stream's own estimates. The kit's density deck on that GDS passed every density
rule, global and local, and read lower on the layers where wire crosses cells:

=========  ==========  ===========
layer      kit deck    limits
=========  ==========  ===========
Activ      35.67 %     35 to 55 %
GatPoly    16.08 %     15 % or more
Metal1     38.75 %     35 to 60 %
Metal2     38.94 %     35 to 60 %
Metal3     47.39 %     35 to 60 %
Metal4     47.12 %     35 to 60 %
Metal5     47.09 %     35 to 60 %
TopMetal1  39.40 %     25 to 70 %
TopMetal2  35.13 %     25 to 70 %
=========  ==========  ===========

Activ keeps only 0.67 points over its limit, since GatPoly takes 40% of the free area. A
netlist with less cell area, or a larger core, would take it below.

That stream centred each square in a box of its pitch and grew the free area by half the space
to place the boxes. Where a wire's keep-out band was narrower than the growth, the grown areas on
both sides joined, and squares were placed across it: the kit's deck then found 31,262 MFil.c
markers (fill within 0.42 um of a wire) on Metal1 and Metal3 to Metal5, for example a Metal3
square 0.15 um above a wire at y = 1,596.5 um. The Activ and GatPoly fill, whose keep-out bands
are wider than the growth, was clean. The stream now places each square's own box inside the free
area and steps by the pitch, so that no square can reach into a keep-out band.

With that change the stream's estimates stay within 0.6 points of those above (Activ 37.5%,
GatPoly 16.1%, Metal1 44.3%, Metal2 39.3%, Metal3 46.7%), so the kit's figures should move as
little.

On the final GDS the kit's fill and metal tables (activfiller, gatpolyfiller, metalnfiller,
metal1, metaln, topmetal1filler, topmetal2filler) are clean. Its density run had not finished
when this record was written.
