s/^\(      head_takes_insert\[b\] = \)insert_here\[b\]\( && (empty\[b\] || (single\[b\] && pop\[b\]));\)$/\1(b == 2 || insert_here[b])\2/
