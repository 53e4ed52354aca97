#!/usr/bin/env python3
# Writes one mutated RTL module, renamed with the suffix _mutant, from the frozen RTL.
import pathlib
import re
import sys

# MUTANTS
# Each edit replaces a text that must occur exactly once in the module's file.
NO_RESET_OLD = """    if (!rst_n) begin
      stage2_address_q <= '0;
      stage2_line_q    <= '0;
    end else begin
      stage2_address_q <= stage2_address_q + 6'd1;
      stage2_line_q    <= stage2_read_data[27:0];
    end
  end
"""
NO_RESET_NEW = """    if (!rst_n) begin
      stage2_line_q    <= '0;
    end else begin
      stage2_line_q    <= stage2_read_data[27:0];
    end
  end

  always_ff @(posedge step_clk) begin
    stage2_address_q <= stage2_address_q + 6'd1;
  end
"""

MUTANTS = {
    # partition 13: buffer_ready[1] stuck at 0 in ~buffer_ready[1]
    "port_13": ("rtl/csirx_fft_array.sv", "csirx_fft_array", [
        ("buffer_go[0] = shared_free & buffer_ready[0] & (~buffer_ready[1] | last_go_q);",
         "buffer_go[0] = shared_free & buffer_ready[0] & (~1'b0 | last_go_q);"),
    ]),
    # partition 28: stage2_address_q never reset
    "port_28": ("rtl/csirx_fft.sv", "csirx_fft", [(NO_RESET_OLD, NO_RESET_NEW)]),
    # partition 109: phase_q stuck at 0 in ~phase_q of the stage-2 read enable
    "port_109": ("rtl/csirx_fft.sv", "csirx_fft", [
        (".read_enable  (running_q & ~phase_q),", ".read_enable  (running_q & ~1'b0),"),
    ]),
    # top 1: count_q[9:8] == 2'd0 stuck at 1 in sum_read, in u_port2.u_fft_array.u_chirp_buffer0
    "top_1": ("rtl/csirx_chirp_buffer.sv", "csirx_chirp_buffer", [
        ("assign sum_read          = reading_q & (count_q[9:8] == 2'd0);",
         "assign sum_read          = reading_q & 1'b1;"),
    ]),
    # partition 10: bit 0 of the first stage of lane 0's read pointer synchronizer stuck at 1, so
    # the second stage takes 1 at every edge; the buffer's copy takes this cell for that instance
    "port_10": ("rtl/csirx_sync_cell.sv", "csirx_sync_cell", [
        ("sync_q <= meta_q;", "sync_q <= meta_q | WIDTH'(1);"),
    ]),
    "port_10_buffer": ("rtl/csirx_elastic_buffer.sv", "csirx_elastic_buffer", [
        ("  csirx_sync_cell #(\n    .WIDTH(ADDRESS_BITS + 1)\n  ) u_read_gray_sync (",
         "  csirx_sync_cell_mutant #(\n    .WIDTH(ADDRESS_BITS + 1)\n  ) u_read_gray_sync ("),
    ]),
    # CONTROLS
    # a stage-2 read in the step cycle alone, so the step register takes the word of the step before
    "read_in_step": ("rtl/csirx_fft.sv", "csirx_fft", [
        (".read_enable  (running_q & ~phase_q),", ".read_enable  (running_q & phase_q),"),
    ]),
    # partition 90, caught: reading_q stuck at 1 in ~reading_q of ready
    "port_90": ("rtl/csirx_chirp_buffer.sv", "csirx_chirp_buffer", [
        ("assign ready   = (fill_q == FULL) & ~hold_valid_q & (~reading_q | (count_q >= 10'd514));",
         "assign ready   = (fill_q == FULL) & ~hold_valid_q & (~1'b1 | (count_q >= 10'd514));"),
    ]),
    # the delay line's output taken from the bank after the one in turn
    "line_next_bank_output": ("rtl/csirx_delay_line.sv", "csirx_delay_line", [
        ("assign dout = tail[turn_q];", "assign dout = tail[turn_q + 1'b1];"),
    ]),
    # each bank gate opened on the turn of the bank after it
    "line_next_bank_gate": ("rtl/csirx_delay_line.sv", "csirx_delay_line", [
        (".enable     (enable & (turn_q == TURN_WIDTH'(b))),", ".enable     (enable & (turn_q == TURN_WIDTH'((b + 1) % BANKS))),"),
    ]),
    # the error flag gate without the error clear
    "error_gate_no_clear": ("rtl/csirx_port_status.sv", "csirx_port_status", [
        (".enable     (error_clear | (error_set != 12'd0) | reset_open),", ".enable     ((error_set != 12'd0) | reset_open),"),
    ]),
    # the event counter gate without the clear
    "counter_gate_no_clear": ("rtl/csirx_event_counter.sv", "csirx_event_counter", [
        (".enable     (clear | (events != 3'd0) | reset_open),", ".enable     ((events != 3'd0) | reset_open),"),
    ]),
    # release 1.3's port status as it is, in place of the patched copy
    "eco_unpatched": ("rtl/csirx_port_status.sv", "csirx_port_status", []),
    # a patched copy that also takes ERROR_FLAGS bit 1 out of IRQ_STATUS
    "eco_error_bits_11_2": ("rtl/csirx_port_status.sv", "csirx_port_status", [
        ("assign any_error = |error_q;", "assign any_error = |error_q[11:2];"),
    ]),
    # a scheduler that lets buffer 0 start while buffer 1 still feeds the datapath
    "shared_free_0": ("rtl/csirx_fft_array.sv", "csirx_fft_array", [
        ("buffer_go[0] = shared_free & buffer_ready[0] & (~buffer_ready[1] | last_go_q);",
         "buffer_go[0] = 1'b1 & buffer_ready[0] & (~buffer_ready[1] | last_go_q);"),
    ]),
}


def main():
    # A variant written with --same-name keeps its module name and stands in for the RTL file.
    same_name = "--same-name" in sys.argv[3:]
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in MUTANTS or sys.argv[3:] not in ([], ["--same-name"]):
        sys.exit(f"usage: mutate.py {{{','.join(MUTANTS)}}} OUTPUT [--same-name]")
    source, module, edits = MUTANTS[sys.argv[1]]
    text = pathlib.Path(source).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{source}: the text to replace occurs {text.count(old)} times: {old.strip()[:60]}")
        text = text.replace(old, new)
    suffix = "" if same_name else "_mutant"
    text, renamed = re.subn(rf"^module {module}(?=\s)", f"module {module}{suffix}", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"{source}: module {module} is declared {renamed} times")
    pathlib.Path(sys.argv[2]).write_text(text)


if __name__ == "__main__":
    main()
