# A bad case for the delta's query: the STATUS decode asks for address 0x0D, which is unmapped, so no net of the
# release decodes it together with an idle read, and the query must fail.
/^net status_idle function/s/~p('csr_addr\[2\]') \& ~p('csr_addr\[3\]')/p('csr_addr[2]') \& p('csr_addr[3]')/
