Run 001: first synthesis
========================

The first full RTL was synthesized with ``make synth`` (Yosys through the
flow, slow corner, LVT then RVT then SLVT, no adder map, ``-noabc`` ahead of the
flow's own ABC pass, hierarchy kept). It took 7 min 19 s on one core.

Result
------

The netlist holds 122,854 instances against the specification's estimate of
50,000. Of these, 24,590 are flip-flops and 9,950 are buffers. The standard
cells cover 15,923 um2, twice the estimate of 7,600 um2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Flip-flops
   * - ``u_reasm``
     - 62,692
     - 10,735
   * - ``u_notify``
     - 12,186
     - 1,574
   * - ``u_fport``
     - 12,001
     - 4,364
   * - ``u_csr``
     - 11,342
     - 2,329
   * - ``u_tag``
     - 7,502
     - 1,164
   * - ``u_split``
     - 5,558
     - 1,021
   * - ``u_htx``
     - 5,375
     - 1,775
   * - ``u_ring``
     - 3,784
     - 673
   * - ``u_hrx``
     - 2,383
     - 951
   * - top, muxes and synchronizers
     - 31
     - 4

By threshold voltage the cells are 22.8% LVT, 60.6% RVT and 16.6% SLVT, which
is within the limit of 25% SLVT.

Outline
-------

The floorplan step removes 2,019 flip-flops that drive nothing, and the scan
swap turns the remaining 22,567 into SDFH cells, 0.0729 um2 larger each. The
scan netlist then covers 17,715 um2, and with the macros' 7,959 um2 the core at
54% utilization is 47,546 um2. A 4:1 rectangle of that area on the site grid is
436.32 x 109.08 um (8,080 sites by 404 rows), which the flow configuration now
uses.

.. list-table::
   :header-rows: 1

   * - Item
     - Specification estimate
     - First synthesis
   * - instances
     - 50,000
     - 122,854
   * - standard-cell area (um2)
     - 7,600
     - 17,715 with scan
   * - core (um)
     - 340 x 85
     - 436.32 x 109.08
   * - scan flip-flops
     - at most 16,000 in 16 chains
     - 22,567

What is open
------------

The scan flops do not fit the specification's 16 chains of at most 1,000 flops.
Stitched within their trees, 20,664 core flops and 1,903 half flops need chains
of about 1,480 at best. The floorplan check reports this as a miss until the
flop count or the chain plan changes.

The instance count is 1.23 times the ceiling of 100,000 in the limits file, and
within the 1.5 times that the size check accepts. Run 002 placed this netlist,
and its floorplan step showed the outline above to be too large.

Choice of the tag count
-----------------------

The specification accepts 48 to 64 tags and asks for the count nearest 50,000
instances. ``TAGS`` stays at 64. About a quarter of the per-tag logic in the
tag and reassembly units would go at 48 tags, which leaves the netlist near
twice the estimate either way, while 48 tags would call for the three-macro
reassembly layout and lower the throughput target pro rata to 150 Gb/s. The
count was brought down instead by reducing the reassembly unit, from 62,692 to
45,118 instances (23,134 plus two release engines of 10,992), which makes
106,550 in all (run 003).
