role	polarity	target	sources
flush_idle	inverse	s != 0	s=\u_issue.u_flush.state_q[*]
