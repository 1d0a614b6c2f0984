#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py
# Writes the renamed, mutated RTL copies for one proof
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# Mutant numbers are those of the sign-off draw on the current RTL (run M3
# for the top, run W11b for the partition). Each entry names its harness,
# the modules copied under a _mutant name and the edits, as (file, text in
# the design, text in the mutant). Every edit must match exactly once. The
# harness name is printed for prove.sh.
MUTATIONS = {
    # Partition mutant 20: the FIFO takes a write in the first cycle of a
    # write-side clear
    "fifo_write_clear": {
        "harness": "rx_pair",
        "modules": ["rlc_async_fifo"],
        "edits": [("rlc_async_fifo.sv",
                   "assign write_ready       = !write_clear && !write_clear_delayed",
                   "assign write_ready       = 1'b1 && !write_clear_delayed")],
    },
    # Partition mutant 95: a word completed just before a channel reset is
    # still issued to the SRAMs
    "issue_channel_reset": {
        "harness": "buffer_ctrl",
        "modules": ["rlc_buffer_ctrl"],
        "edits": [("rlc_buffer_ctrl.sv",
                   "assign issue = word_valid & reading & !channel_reset;",
                   "assign issue = word_valid & reading & 1'b1;")],
    },
    # Top mutant 8: a request not taken in its first cycle is dropped
    "request_held": {
        "harness": "request",
        "modules": ["rlc_request"],
        "edits": [("rlc_request.sv",
                   "    else if (transfer)\n      valid_held <= 1'b0;",
                   "    else\n      valid_held <= 1'b0;")],
    },
    # Top mutant 105: the core reset does not clear request_due
    "request_due_reset": {
        "harness": "request",
        "modules": ["rlc_request"],
        "edits": [("rlc_request.sv",
                   "    if (reset || channel_reset)\n      request_due <= 1'b0;",
                   "    if (1'b0 || channel_reset)\n      request_due <= 1'b0;")],
    },
    # Top mutant 28: bit 7 of the release address set when a release begins
    "release_address_bit": {
        "harness": "buffer_ctrl",
        "modules": ["rlc_buffer_ctrl"],
        "edits": [("rlc_buffer_ctrl.sv",
                   "    if (release_begin)\n      release_first_next = 1'b1;",
                   "    if (release_begin) begin\n      release_first_next = 1'b1;\n"
                   "      release_address_next = {1'b1, gb_addr[6:0]};\n    end")],
    },
    # Top mutant 93: the group read register also captures in neighbor read 0
    "group_capture_read0": {
        "harness": "buffer_ctrl_invariants",
        "modules": ["rlc_buffer_ctrl"],
        "edits": [("rlc_buffer_ctrl.sv",
                   "gb_rcap <= stage1_valid & (merge_read != 3'd0);",
                   "gb_rcap <= stage1_valid & 1'b1;")],
    },
    # Top mutant 102: the core reset does not set port_ready
    "ready_reset": {
        "harness": "arbiter",
        "modules": ["rlc_llr_arbiter"],
        "edits": [("rlc_llr_arbiter.sv",
                   "    if (reset) begin\n      port_ready  <= 1'b1;",
                   "    if (reset) begin\n      port_ready  <= ready_next;")],
    },
    # A port buffer that ignores llr_tready, so the head is never taken: the
    # proof must fail on it
    "head_never_taken": {
        "harness": "arbiter",
        "modules": ["rlc_llr_arbiter"],
        "edits": [("rlc_llr_arbiter.sv",
                   "assign head_free  = !head_valid || llr_tready;",
                   "assign head_free  = !head_valid;")],
    },
    # A request that never leaves the partition, so no range gets its reads:
    # the proof must fail on it
    "request_never_valid": {
        "harness": "request",
        "modules": ["rlc_request"],
        "edits": [("rlc_request.sv",
                   "    else if (request_load)\n      valid_held <= 1'b1;",
                   "    else if (request_load)\n      valid_held <= 1'b0;")],
    },
    # A release that never stalls, so words are lost under back-pressure:
    # the proof must fail on it
    "release_never_stalls": {
        "harness": "buffer_ctrl",
        "modules": ["rlc_buffer_ctrl"],
        "edits": [("rlc_buffer_ctrl.sv",
                   "assign stall           = release_phase & (",
                   "assign stall           = 1'b0 & (")],
    },
    # A release that flags its last word one word early: the proof with the
    # release invariants must fail on it
    "release_last_early": {
        "harness": "buffer_ctrl_invariants",
        "modules": ["rlc_buffer_ctrl"],
        "edits": [("rlc_buffer_ctrl.sv",
                   "assign buffer_last  = release_count == 8'd255;",
                   "assign buffer_last  = release_count == 8'd254;")],
    },
    # The FIFO's read side never cleared, a mutation that a test kills: the
    # proof must fail on it
    "fifo_read_clear": {
        "harness": "rx_pair",
        "modules": ["rlc_async_fifo"],
        "edits": [("rlc_async_fifo.sv",
                   "assign read_valid       = !read_clear && !read_clear_delayed && !read_empty;",
                   "assign read_valid       = !read_empty;"),
                  ("rlc_async_fifo.sv",
                   "    if (read_clear_delayed) begin\n      read_binary <= '0;",
                   "    if (1'b0) begin\n      read_binary <= '0;")],
    },
}


# Rewrites made in both copies of the mutated modules. The buffer
# controller's write-data registers sit behind clock gates whose test enable
# is scan_en, held low here. Such a gate passes exactly the edges after a
# cycle with its enable high, so each gated register becomes a register with
# that enable, and the proof needs one clock only.
GATED_WRITE_DATA = [
    ("rlc_buffer_ctrl.sv",
     "  always_ff @(posedge group_clk)\n    gb_wdata <= group_next;",
     "  always_ff @(posedge clk)\n    if (group_write)\n      gb_wdata <= group_next;"),
    ("rlc_buffer_ctrl.sv",
     "  always_ff @(posedge merged_clk)\n    mb_wdata <= merged_next;",
     "  always_ff @(posedge clk)\n    if (merged_write)\n      mb_wdata <= merged_next;"),
]

REWRITES = {
    "buffer_ctrl":            GATED_WRITE_DATA,
    "buffer_ctrl_invariants": GATED_WRITE_DATA,
}

# Further copies a harness needs, as (module, suffix, edits). The receive
# path's copy holds the design FIFO and the mutant side by side, and tells
# them the PHY side's channel reset.
COPIES = {
    "rx_pair": [
        ("rlc_rx_path", "pair",
         [("rlc_rx_path.sv",
           "  rlc_async_fifo u_fifo (",
           "  fifo_pair u_fifo (\n    .phy_reset   (ch_channel_reset),")]),
    ],
}


def apply(text, file_name, edits):
    for edit_file, old, new in edits:
        if edit_file != file_name:
            continue
        if text.count(old) != 1:
            sys.exit(f"mutate: '{old}' found {text.count(old)} times in {file_name}")
        text = text.replace(old, new)
    return text


def main():
    name, rtl, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    mutation = MUTATIONS[name]
    harness = mutation["harness"]
    rewrites = REWRITES.get(harness, [])
    out.mkdir(parents=True, exist_ok=True)
    modules = mutation["modules"]
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    for file_name, _, _ in mutation["edits"]:
        if file_name[:-3] not in modules:
            sys.exit(f"mutate: {file_name} is not copied")
    for module in modules:
        file_name = f"{module}.sv"
        original = apply((rtl / file_name).read_text(), file_name, rewrites)
        copies = {"mutant": apply(original, file_name, mutation["edits"])}
        if rewrites:
            copies["design"] = original
        for suffix, text in copies.items():
            text = pattern.sub(lambda match: match.group(1) + "_" + suffix, text)
            (out / f"{module}_{suffix}.sv").write_text(text)
    for module, suffix, edits in COPIES.get(harness, []):
        file_name = f"{module}.sv"
        text = apply((rtl / file_name).read_text(), file_name, edits)
        text = re.sub(r"\b" + module + r"\b", f"{module}_{suffix}", text)
        (out / f"{module}_{suffix}.sv").write_text(text)
    print(harness)


if __name__ == "__main__":
    main()
