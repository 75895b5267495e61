.. =============================================================================
.. 011_top_stages_and_merges.rst : top RTL restructured for placed timing
.. =============================================================================

=============================================
Run 011: Top Stages Beside Slices, Half Merges
=============================================

1 Failure
=========

The placement of run 007e missed setup by 130.8 ps (TNS -52.7 ns) on four
groups of logic paths: the 8-to-1 return selection into each client's
output register, the release engine's ack merge behind ``u_owt.failed``,
the 256-bit 8-to-1 write-data selection spread along the spine, and the
fill path from the east end of the spine into the near slices. About 6,700
nets crossed the spine's middle channel.

2 Fix
=====

- Each slice has a return stage and a request and fill stage beside it in
  the spine, so every slice input and output meets a register there.
- Each client merges the returns of each half (west: slices 0, 1, 4 and 5)
  in one register, and its output register merges the two halves.
- The four memory channels of each half merge onto one bus
  (``l2_mem_merge``) with a credit per slice, and the grant is chosen a
  cycle ahead, so ``mem_ready`` comes from a register.
- The retiring write stays one-hot and its ack is read from a register a
  cycle later. The snoop's line is compared as the snoop enters its
  register, and valid, failed and that cycle's acks still act in the match
  cycle, so the snoop match stays in one cycle from the snoop register.
- Power control decodes isolation and slice reset once and copies them to
  each slice.

3 Figures
=========

The five placements below (slow corner, ideal clocks, 5% OCV, 22 ps
uncertainty) were made with ``make report-siargao_l2`` in a scratch build
against the abstract of the slice of run 010. Each row adds changes to
the one before.

======  ==========================  =============  ========  =========
Run     RTL                         Synth. cells   WNS (ps)  TNS (ps)
======  ==========================  =============  ========  =========
007e    before                      104,908        -130.8    -52,681
011a    return, ack, fill stages    121,815        -50.5     -3,304
011b    memory merge                122,733        -89.5     -893
011c    snoop compare at the input  125,663        -63.4     -464
011d    engine paths, power         126,188        -92.1     -491
011e    read-table walk ahead       128,613        -75.0     -1,325
======  ==========================  =============  ========  =========

Hold stayed at +21.8 ps or better. Nets across the middle channel fell from
6,683 (007e) to 5,336 (011d) and 5,738 (011e). The testbench passes all
runs on 011e (128 bytes per cycle, load hit 9 cycles worst, 8 for the near
slices), as do the reset check, the equivalence of the synthesized top and
the pipeline model (21,936,146 states, 247 s).

4 Open
======

The target of about -37 ps at placement is not met. The worst paths of
011e are logic that these changes did not touch, and they move by about
40 ps between placements:

- ``client0_req_ready`` (-75.0 ps) and ``release_charged`` (-73.8 ps), both
  from ``u_gpu_reset_sync.rst_n`` through the port-open logic;
- the fill stage (-62 ps), through the read table's lookup on the read
  data's transaction identifier;
- ``client3_rsp_rdata`` and ``rsp_valid`` (-59.5 and -53.5 ps), still led
  round the east column although their registers drive the pins.

The top grew by 23% in cells, mostly in the return stages and half merges,
the fill stages beside the near slices and the engine's queue entries.
