Global routing of the partition
===============================

Every routing idea was judged at global route, on the database of the
clock stage, with Metal2 reduced by 0.65, Metal3 by 0.5 and Metal4 and
Metal5 by 0.15. Detailed routing was started only once global routing
ended without overflow.

Nets between the pin bands
--------------------------

The first global route (route-1) ended with 540 of overflow, all of it on
Metal4 over the SRAM column.

::

   Metal4   149577   49888   33.35%   0 / 1 / 540
   violation type: Vertical congestion
     srcs: net:net7893    capacity:0 usage:1 overflow:1
     bbox = (28.8000, 892.8000) - (36.0000, 900.0000)

Five nets ran straight from band B down to band A over SRAM1 and SRAM2,
where the vertical layers are blocked. They belong to 48 nets that carry the
read data of channels 2 and 3 to the compressor's read multiplexer, which
the placer put into band A. The router does not find the detour through
the logic column. In route-2 each such net got a ``sg13g2_buf_4`` at the
edge of the logic column for its far loads, so both halves route as an L.
That left 4 of overflow at the east end of band A (3 more with 100
iterations, 1 left), where every signal of the band leaves on Metal3 or
Metal5.

Two tries made it worse. A region adjustment of 0.3 on Metal3 over the
bands (route-3) cut the bands' Metal3 further, because a region adjustment
only reduces, and gave 503 of overflow. Moving the 66 multiplexer gates out
of band A (route-4) sent their band inputs through the same east end and
gave 1,838.

Metal3 in the bands
-------------------

In route-5 Metal3 is reduced by 0.3, and a region adjustment of 0.29 over
the logic column takes the column back to about 0.5, so only the pin bands
keep the extra tracks. Global routing then converged after two extra
iterations. The same settings on the placement with scan chains (route-6,
39 bridged nets) also ended without overflow, and detailed routing ended
clean after three iterations, in under three minutes.

=======  ===================================  ========  ===========
Run      Change                               Overflow  Stage
=======  ===================================  ========  ===========
route-1  stock adjustments                    540       global
route-2  bridge buffers on 48 nets            4         global
route-3  plus Metal3 0.3 over the bands       503       global
route-4  band gates moved instead of bridged  1,838     global
route-5  bridges, Metal3 0.3 in the bands     0         global
route-6  as route-5, placement with scan      0         detailed
=======  ===================================  ========  ===========

The derated Metal3 of route-5 is 101,121 tracks against 102,993 with a flat
0.5, so the logic column is not easier to route than before.

Not checked
-----------

The read multiplexer in band A is a placement choice. A region that keeps
the compressor's cells out of the pin bands would remove the 48 bridges
and the need for more Metal3 there. That change belongs to the placement
stage and was not tried.
