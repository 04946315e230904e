..
   ============================================================================
   top_place_scan.rst  Top placement with the scan chains stitched
   ============================================================================

================================
Top, placement with scan chains
================================

1 Run
=====

The top was placed with ``flow/top/scan_stitch.tcl`` as the hook after
global placement (``make -f flow/Makefile.flow top-place FLOW_THREADS=6``).
The script wires 16 chains, each from ``scan_in[i]`` through a segment of
about 130 spine flops to chain ``i % 2`` of partition ``i / 2`` and out at
``scan_out[i]``. The flow reads the top SDC with ``scan_en`` and
``test_mode`` free, so that the chains get hold repair.

2 Failure and fix
=================

The first attempt stopped in global placement::

   [CRITICAL RSZ-2008] buffering pin input148/Y: wire step options empty

``input148`` is the port buffer of ``scan_en``, which drives all 2,078 scan
enables once the SDC no longer holds it by case analysis. Port buffering
skips an input under case analysis, so the earlier runs never built this
buffer. ``flow/top/pre_global_place.tcl`` now holds ``scan_en`` and
``test_mode`` at 0 in the global placement session only, and
``repair_design`` buffers ``scan_en`` in the next step.

3 Result
========

The stitching log gives the segments of the following table.

====================  ======================================
Item                  Value
====================  ======================================
Spine scan flops      2,069 (the four synchronizer flops stay out)
Spine flops a chain   129 or 130
Chain order           ``scan_in[i]``, spine segment, partition
                      ``i / 2`` chain ``i % 2``, ``scan_out[i]``
====================  ======================================

::

   [INFO FLW-0952] 2069 spine scan flops on 16 chains
   [INFO FLW-0953] chain 0: 129 spine flops, then u_part_w1/scan_out[0]
   [INFO FLW-0953] chain 15: 130 spine flops, then u_part_e4/scan_out[1]

Global placement again spends most of its 11 minutes at an overflow of
about 0.37. The chains are traced and shifted by the scan shift check on
the final netlists, not here.
