r05: partition clock pin at the top's tap
=========================================

The H-tree drops onto each partition's clock pin from met5 through a via4
whose met4 pad is 1.18 um square. The pin was one met4 track wide (0.92 um)
inside a met4 blockage over the whole partition, so the top's router found
four shorts, one for each tap, and could not close them. A scratch abstract
with a 1.6 um pin routed with no violation.

The partition's pin was widened to 1.6 um with a ring of met4 blockage 0.5 um
wide around it (commit 6c71e1a). The ring touched the pin, and the
partition's own router then counted four shorts between the pin and the
ring. With the ring one met4 spacing (0.3 um) off the pin the partition
routed with no violation (commit 616929a).
