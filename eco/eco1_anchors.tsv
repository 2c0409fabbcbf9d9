role	polarity	target	sources
ready_valid	equal	w != l	w=\u_issue.u_wmb.u_ready_queue.write_ptr_q[*] l=\u_issue.u_wmb.u_ready_queue.lookup_ptr_q[*]
read_valid	equal	(w != l) and not ((h >> (l % 16)) & 1)	w=\u_issue.u_wmb.u_read_queue.write_ptr_q[*] l=\u_issue.u_wmb.u_read_queue.lookup_ptr_q[*] h=\u_issue.u_wmb.u_read_queue.g_hold.held_q[*]
old_valid	equal	w != l	w=\u_issue.u_wmb.u_old_queue.write_ptr_q[*] l=\u_issue.u_wmb.u_old_queue.lookup_ptr_q[*]
reset	equal	not s	s=\u_reset_sync.sync_stage2_q
valid_head	inverse	((v >> h) & 1) == 1	v=\u_issue.u_tracker.valid_q[*] h=\u_issue.u_tracker.head_q[*]
head_hold	inverse	f == 0 and (((w >> (4 * h)) & 15) & o) != 0	w=\u_issue.u_tracker.wait_q[*] h=\u_issue.u_tracker.head_q[*] f=\u_issue.u_tracker.head_record_q[53] o=\u_issue.u_encode_path.slot_valid_q[*]
wb_read_valid_0	both	v == 1 and (d & 1) == 0	v=\u_issue.u_encode_path.fetch_valid_q d=\u_issue.u_encode_path.fetch_done_q[*]
wb_read_valid_1	both	v == 1 and (d & 2) == 0	v=\u_issue.u_encode_path.fetch_valid_q d=\u_issue.u_encode_path.fetch_done_q[*]
wb_read_valid_2	both	v == 1 and (d & 4) == 0	v=\u_issue.u_encode_path.fetch_valid_q d=\u_issue.u_encode_path.fetch_done_q[*]
wb_read_valid_3	both	v == 1 and (d & 8) == 0	v=\u_issue.u_encode_path.fetch_valid_q d=\u_issue.u_encode_path.fetch_done_q[*]
slot_ready_0	both	((valid >> 0) & 1) == 1 and ((filled >> 0) & 1) == 1 and ((pops >> 0) & 63) == 0	valid=\u_issue.u_encode_path.slot_valid_q[*] filled=\u_issue.u_encode_path.slot_filled_q[*] pops=\u_issue.u_encode_path.slot_pops_q[*]
slot_ready_1	both	((valid >> 1) & 1) == 1 and ((filled >> 1) & 1) == 1 and ((pops >> 6) & 63) == 0	valid=\u_issue.u_encode_path.slot_valid_q[*] filled=\u_issue.u_encode_path.slot_filled_q[*] pops=\u_issue.u_encode_path.slot_pops_q[*]
slot_ready_2	both	((valid >> 2) & 1) == 1 and ((filled >> 2) & 1) == 1 and ((pops >> 12) & 63) == 0	valid=\u_issue.u_encode_path.slot_valid_q[*] filled=\u_issue.u_encode_path.slot_filled_q[*] pops=\u_issue.u_encode_path.slot_pops_q[*]
slot_ready_3	both	((valid >> 3) & 1) == 1 and ((filled >> 3) & 1) == 1 and ((pops >> 18) & 63) == 0	valid=\u_issue.u_encode_path.slot_valid_q[*] filled=\u_issue.u_encode_path.slot_filled_q[*] pops=\u_issue.u_encode_path.slot_pops_q[*]
