# Way 1's SRAM is mirrored, which puts its pins against the back of way 2's.
/^    - ways\\\[1\\\]\.u_way\.u_sram\.u_ram fakeram_256x128 /s/ N ;$/ FN ;/
