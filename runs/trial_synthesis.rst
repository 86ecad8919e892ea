Trial synthesis and the choice of D
===================================

The first synthesis of the full-size RTL counted the cells of each level, so that ``DESTS_PER_PART`` (D) could be set within the architects' range of 12 to 24.
Both partition runs used the ORFS synthesis of ``mk/flow_part.mk`` (``make part-synth``, CORNER = WC, RVT and LVT) on the RTL of commit fe51288, with D edited in a scratch copy of the package.
The top was synthesized by ``mk/flow_top.mk`` with ``kedge_part`` as a black box, at D = 12.

==================  =========  ====================  ================================
level               D          cells (synth_stat)    area, um²
==================  =========  ====================  ================================
``kedge_part``      16         32,544                10,000 (5,500 of it SRAM)
``kedge_part``      12         28,966                9,579 (5,500 of it SRAM)
``kedge_esp`` own   12         57,040                91,730 with the eight partitions
==================  =========  ====================  ================================

Each destination costs about 900 cells in a partition, mostly its table entry (open page, fill, byte and row counts, a 32-bit row-start map, sequence number and timeout counter) and its share of the seal scan.
The top's own logic is 57,040 cells, of which 4,060 are buffers and ties, and 13,994 are flops.
The eight slot FIFOs (8 beats of 129 bits each) alone hold 8,256 of those flops, so the plan's estimate of 16,000 cells for the top did not allow for its own egress FIFOs.

Projected placed cells, with about 3,500 taps per partition and the buffers that placement adds, are about 320,000 at D = 12 and 350,000 at D = 16.
Both are above the planned 208,000, and D = 12 comes nearest, so the package now sets D = 12 (96 destinations, a page cap of 21 pages).
Ingress throughput does not depend on D, and the workload run measured 1.835 beats per cycle at D = 12 against 1.857 at D = 16.

The top's synthesized logic, 52,980 cells without buffers and ties, was over the 48,000 that the sign-off size check allows (1.5 times the planned 32,000).
Two changes brought it down.
The slot FIFOs were cut from 8 to 6 beats, the measured credit round trip (with 5 the stall run showed an idle cycle every sixth beat, and with 6 the workload gave 1.83 beats per cycle against 1.835), which saved 2,064 flops.
The key hash became seven parity trees (runs/top_placement.rst).
The top then synthesized to 46,984 cells in all, buffers and ties included (``make top-synth`` on commit e95cb26).
