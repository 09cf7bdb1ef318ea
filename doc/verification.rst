Verification plan
=================

The testbench is self-checking and written from the specification and the
interface notes, independent of the RTL. Every run compares every output
pixel with the reference model (``model/``), bit for bit, and checks its
latency in advancing cycles against ``L = 35 + (T-1)/2 + ceil((T+1)/6)``
with ``T`` read from ``PARAMS``. Every run also checks the output hold and
valid rules, the ready rules of the chroma line window, the AHB responses
and the counters.

Runs
----

=================  =========================================================================
run                cases
=================  =========================================================================
``workload``       back-to-back 1,920-pixel lines over several fields with out-of-gamut
                   patches; the throughput figure and the activity for power
``idle``           20,000 cycles with both streams idle between two fields
``formats``        1080i with both field identities (vertical phases 0 to 3), then 720p
                   committed during the last 1080i field, with the first 720p chroma sent
                   one field ahead
``gamut``          Y=940 Cb=560 Cr=512 and Y=64 Cr=680, full-saturation colors with a
                   45 degree hue rotation, a gray ramp over every sample value (per-product
                   rounding), random pixels, other knee and gamut settings
``gaps``           gaps inside lines, no repeated pixel and ``vout_valid`` low in frozen
                   cycles, the status bits, and every flag frozen once at every stage
``chroma_timing``  chroma as early as the window allows (one field ahead) and as late as
                   allowed
``commit``         register map, commit on a stopped channel, staged writes while pending,
                   commit during a long idle gap (field-start load through closed gates),
                   commit during a field
``reset_pix``      ``rst_pix_n`` alone at its minimum length within the last six lines of a
                   field with an uncommitted staged set, a commit during the reset, and an
                   access on each interface in the first cycle after it
``reset_fab``      ``rst_fab_n`` alone in mid-traffic, an AHB write and read in the first
                   cycle after it, and the reset swept over a commit and a counter transfer
``reset_both``     both resets together in mid-traffic, and ``rst_pix_n`` swept over a
                   commit and a counter transfer
``bist``           every address of the five macros with masks, the three-edge read latency,
                   the readies low, then scan mode: the pixel reset seen directly and the
                   macros disabled
``random``         random geometry, coefficients, gaps, chroma timing and commits
=================  =========================================================================

The design review table (*Design review*) names the run that covers each
finding.

Known weaknesses
----------------

* Five mutants survive because they change only power or nothing at the
  ports: the re-check's coarse gate enable stuck at 1, a bit of the proc
  amp's luma saturation compare that cannot change the result, extra reads
  of S4 at the same address, S1's BIST enable without its select (S1's
  clock gate still follows the select), and a hinterp busy bit stuck at 1.
  The idle power check is the only check that sees the gate and busy
  cases.
* The fabric-reset sweep keeps WIDTH and LINES equal in the old and new
  sets, so a mixed geometry would not be seen.
* The status-clear toggle and the status synchronizers are not swept
  against resets.
* The 24-bit counter saturation and the FIELD_COUNT wrap are not reached
  in the bench's runs.
* Only ``DECIM_TAPS = 11`` is run on the full design.
