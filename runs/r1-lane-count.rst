R1: Lane count
==============

Run: first synthesis, commit 0326013.

The engine was synthesized with one, two and three fit lanes: 28,394, 32,463 and 36,393 cells. Every
count exceeds the planned 17,000 cells; one lane comes nearest and was set. The specification's size
table holds the three counts.
