R3: Equivalence
===============

Run: commit de84a3e.

The proof of the placed engine against its RTL ended undecided while the fit array kept a turn
register with one lane. Without that register at one lane the proof closes in about 9 seconds; every
later placed engine has proved equal.
