# The first summary line keeps its earliest arrival and loses the rest.
0,/[0-9] latency$/{//s/^\(.\{12\}\).*$/\1/}
