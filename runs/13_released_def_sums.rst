Run 13: reference build of the three released layouts and their DEF sums
========================================================================

Before any file that the released levels read changed for the 125 MHz grade,
a clean checkout of commit b556316 (release 1.1 as it stood, its sources equal
to run 12's commit a1a44e0 apart from run records and documents) built the
three released layouts on an empty ``build/``, without sign-off:

========================================================  =====  =====
Step                                                      Start  End
========================================================  =====  =====
``make synth place placed-def cts route finish``          03:15  03:26
``make later-layouts`` (both ECO layouts and pictures)    03:26  03:46
========================================================  =====  =====

The SHA-256 sums of the three final DEF files are committed in
``runs/released_def_sums.txt``, written by ``scripts/def_sums.py --write``.
``make def-sums`` holds a later build to them, and ``make def-sums-bad``
moves one placed component of the late change's DEF by one site in a copy
and must fail; both ran on this build (pass, and fail naming
``godavari_eco``).

==================  ================================================================
Level               SHA-256 of the final DEF
==================  ================================================================
``godavari``        27b888475d4397a4774eb7d9a35ae8010bd66a510da9a53909cce2216580e0eb
``godavari_eco``    5a32551a263f801ee37c199bff64375b3caabad2d6628ce370f44ab1b7ef450b
``godavari_eco2``   ad21612ee8415e2834b8c170396c2aab40e17173f2579de469907c7cf2ede26e
==================  ================================================================

Run 12's build of commit a1a44e0, still on this machine, gives the same three
sums, so its DEFs are byte-equal to this build's. The GDS files of the two
builds differ in their bytes (each level's sum differs); they were not compared
layer by layer, and the sign-off of run 12 stands for run 12's GDS only.
