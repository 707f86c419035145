Protocol models
===============

The two Murphi models of the flush path (``make model``; sizes, state counts
and times are in the models' own document) were run while the slice's fill
path and walker were written. The first set of ordering rules for a line whose
half 0 is written before the command and half 1 after it used one
half-written register, cleared when half 1 is written. The models found three
faults in it:

==================================================  ==========================================================
Rule tried                                          Counterexample
==================================================  ==========================================================
The walker never reads a half-written line          Half 0 waits for that line's read, which never comes
                                                    (deadlock)
The register is cleared when half 1 is written      The line is read before a straddling half 1, still queued,
                                                    is written
The register holds the line only after the          The line is picked in the snapshot cycle, too early
snapshot
==================================================  ==========================================================

The rules kept are those of the specification's hazard section: a beat is
classified against the snapshot on a fill path as long as the command's path,
a half-written line is held against the walker until its half 1 is
classified, and the walker issues no read while a beat included in the
snapshot is still unwritten.

Each counterexample became a directed phase of the testbench's ``split`` run,
in slot-0 banks and later ones. All phases pass on the RTL, and the first
fails on a copy of the RTL without the snapshot-cycle hold (commit "Add the
protocol models' counterexamples to the split run"). ``make counterexamples``
keeps each unsound rule as a switch of the models and passes only while each
still fails with its expected error.
