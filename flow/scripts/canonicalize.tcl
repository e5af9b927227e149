# REGISTER ARRAYS
# Arrays of registers are mapped to flops word by word before synthesis, so
# that each flop keeps the name of its array element (link[3][5]). Left to
# synthesis, memory sharing widens such an array first, and its flops are
# named by bit of the widened word, which no RTL register matches. The
# Tcl command proc hides the Yosys pass of that name.
yosys proc
memory -nomap -nowiden
memory_map
