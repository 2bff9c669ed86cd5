"""Unit names of the flat netlist, for the pictures and the endpoint tables."""

UNITS = ("u_lookup", "u_stream_table", "u_deliver", "u_line_store", "u_train", "u_stride", "u_markov",
         "u_filter", "u_issue", "u_fill", "u_inval", "u_axi", "u_regs")

# Flattening gives some registers top-level names: those that the units hand to one another.
TOP_NAMES = {
    "slot_low": "u_stream_table", "slot_upper": "u_stream_table", "base_next": "u_stream_table",
    "base_high": "u_stream_table", "direct_line": "u_stream_table", "direct_index": "u_stream_table",
    "direct_valid": "u_stream_table",
    "t5_line": "u_stream_table", "queue_line": "u_deliver", "queue_valid": "u_deliver", "push_line": "u_deliver",
    "push_index": "u_deliver", "d1_line": "u_deliver", "fill_data": "u_deliver", "fill_line": "u_deliver",
    "lk2_line": "u_lookup", "t4_line": "u_filter", "t1_line": "u_train", "t1_pc": "u_train",
    "sweep_row": "u_train", "l2_req_line": "u_issue", "l2_req_id": "u_issue", "l2_req_stream": "u_issue",
    "issue_id": "u_issue", "fill_id": "u_fill", "fill_index": "u_fill", "register_read_data": "u_regs",
    "status_ids": "u_regs", "axi_rdata": "u_axi", "read_address": "u_axi",
}
