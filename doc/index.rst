HUNAN-NRE
=========

HUNAN-NRE is the retry-time media-noise jitter re-estimator of the read
channel. When a sector fails LDPC decoding, it redetects the sector's buffered
samples in four lanes and learns per-pattern noise statistics from the
sector's own transition jitter, so each pass after the first runs on a
branch-metric table learned from the pass before. It is built in ASAP7 for a
900 MHz core clock, with four lane partitions, one estimator partition and a
top. It holds 20 SRAMs and, in the second routed top, 192,719 standard cells
(taps, fillers and decaps left out).

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   partitions
   integration
   pin_plan
   budgets
   results
   design_review
