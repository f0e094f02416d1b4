# Mutants of the release 1.3 change

SEQUENCER = "crepe_seq.sv"
SOLVER = "crepe_solver.sv"
HOST = "crepe_axi_regs.sv"

# Each mutant replaces one text, found exactly once in its file
MUTANTS = [
    # settled and abort_request in the sequencer
    ("seq_old_abort", SEQUENCER,
     "assign abort_request = cmd_abort && !settled;",
     "assign abort_request = cmd_abort;",
     "abort_request back to cmd_abort"),
    ("seq_settled_inverted", SEQUENCER,
     "assign abort_request = cmd_abort && !settled;",
     "assign abort_request = cmd_abort && settled;",
     "abort_request with settled inverted"),
    ("seq_no_finish", SEQUENCER,
     "assign settled = (state == FINISH)",
     "assign settled = 1'b0",
     "settled without its FINISH term"),
    ("seq_no_pass", SEQUENCER,
     "|| ((state == PASS) && pass_done)",
     "|| 1'b0",
     "settled without its PASS term"),
    ("seq_pass_no_done", SEQUENCER,
     "|| ((state == PASS) && pass_done)",
     "|| (state == PASS)",
     "PASS term without pass_done"),
    ("seq_no_solve", SEQUENCER,
     "|| ((state == SOLVE) && sol_done && (sol_fail_code == 4'd0) && sol_converged)",
     "|| 1'b0",
     "settled without its SOLVE term"),
    ("seq_solve_no_done", SEQUENCER,
     "((state == SOLVE) && sol_done && ",
     "((state == SOLVE) && ",
     "SOLVE term without sol_done"),
    ("seq_solve_no_code", SEQUENCER,
     "sol_done && (sol_fail_code == 4'd0) && sol_converged",
     "sol_done && sol_converged",
     "SOLVE term without the zero fail code check"),
    ("seq_solve_no_converged", SEQUENCER,
     "(sol_fail_code == 4'd0) && sol_converged)",
     "(sol_fail_code == 4'd0))",
     "SOLVE term without sol_converged"),
    ("seq_no_predict", SEQUENCER,
     "|| ((state == PREDICT) && pred_done && !pred_error)",
     "|| 1'b0",
     "settled without its PREDICT term"),
    ("seq_predict_no_done", SEQUENCER,
     "((state == PREDICT) && pred_done && !pred_error)",
     "((state == PREDICT) && !pred_error)",
     "PREDICT term without pred_done"),
    ("seq_predict_no_error", SEQUENCER,
     "((state == PREDICT) && pred_done && !pred_error)",
     "((state == PREDICT) && pred_done)",
     "PREDICT term without the pred_error check"),
    ("seq_predict_error_inverted", SEQUENCER,
     "((state == PREDICT) && pred_done && !pred_error)",
     "((state == PREDICT) && pred_done && pred_error)",
     "PREDICT term with pred_error inverted"),
    ("seq_no_drain", SEQUENCER,
     "|| ((state == DRAIN) && (end_code == 4'd0) && !search_hit);",
     "|| 1'b0;",
     "settled without its DRAIN term"),
    ("seq_drain_no_code", SEQUENCER,
     "((state == DRAIN) && (end_code == 4'd0) && !search_hit)",
     "((state == DRAIN) && !search_hit)",
     "DRAIN term without the zero end code check"),
    ("seq_drain_no_hit", SEQUENCER,
     "((state == DRAIN) && (end_code == 4'd0) && !search_hit)",
     "((state == DRAIN) && (end_code == 4'd0))",
     "DRAIN term without the search_hit check"),

    # waiting and the memory_waiting clear in the solver
    ("sol_old_waiting", SOLVER,
     "assign waiting = memory_waiting && !((state == MEMORY) && (operation == OP_FINISH)\n"
     "                                       && mem_rsp_error && (mem_rsp_tag == mem_req_tag));",
     "assign waiting = memory_waiting;",
     "waiting back to memory_waiting"),
    ("sol_no_finish_check", SOLVER,
     "!((state == MEMORY) && (operation == OP_FINISH)\n",
     "!((state == MEMORY)\n",
     "waiting without the OP_FINISH check"),
    ("sol_no_state_check", SOLVER,
     "!((state == MEMORY) && (operation == OP_FINISH)\n",
     "!((operation == OP_FINISH)\n",
     "waiting without the MEMORY state check"),
    ("sol_no_error_check", SOLVER,
     "&& mem_rsp_error && (mem_rsp_tag == mem_req_tag));",
     "&& (mem_rsp_tag == mem_req_tag));",
     "waiting without the mem_rsp_error check"),
    ("sol_no_tag_check", SOLVER,
     "&& mem_rsp_error && (mem_rsp_tag == mem_req_tag));",
     "&& mem_rsp_error);",
     "waiting without the tag check"),
    ("sol_clear_no_waiting", SOLVER,
     "end else if (memory_done || !waiting) begin",
     "end else if (memory_done) begin",
     "memory_waiting clear without !waiting"),
    ("sol_launch_old", SOLVER,
     "assign launch      = (state == MEMORY) && !waiting && q_last;",
     "assign launch      = (state == MEMORY) && !memory_waiting && q_last;",
     "launch reads memory_waiting"),
    ("sol_done_old", SOLVER,
     "assign memory_done = (state == MEMORY) && waiting && !q_last",
     "assign memory_done = (state == MEMORY) && memory_waiting && !q_last",
     "memory_done reads memory_waiting"),

    # arm_taken and the capture_aborted clear in the host interface
    ("axi_pending_old", HOST,
     "      if (arm_taken) begin\n        arm_pending <= 1'b0;",
     "      if (arm_release) begin\n        arm_pending <= 1'b0;",
     "arm_pending cleared by arm_release again"),
    ("axi_taken_no_reset", HOST,
     "assign arm_taken = q_last && arm_capture && !rst_q;",
     "assign arm_taken = q_last && arm_capture;",
     "arm_taken with rst_q ignored"),
    ("axi_taken_reset_inverted", HOST,
     "assign arm_taken = q_last && arm_capture && !rst_q;",
     "assign arm_taken = q_last && arm_capture && rst_q;",
     "arm_taken with rst_q inverted"),
    ("axi_taken_no_arm", HOST,
     "assign arm_taken = q_last && arm_capture && !rst_q;",
     "assign arm_taken = q_last && !rst_q;",
     "arm_taken without arm_capture"),
    ("axi_taken_no_q_last", HOST,
     "assign arm_taken = q_last && arm_capture && !rst_q;",
     "assign arm_taken = arm_capture && !rst_q;",
     "arm_taken without q_last"),
    ("axi_no_aborted_clear", HOST,
     "      if (arm_taken) begin\n        capture_aborted_h <= 1'b0;\n"
     "        capture_aborted_seen <= 1'b0;\n      end\n",
     "",
     "capture_aborted clear removed"),
    ("axi_clear_h_only", HOST,
     "        capture_aborted_h <= 1'b0;\n        capture_aborted_seen <= 1'b0;\n      end\n    end",
     "        capture_aborted_h <= 1'b0;\n      end\n    end",
     "only capture_aborted_h cleared"),
    ("axi_clear_seen_only", HOST,
     "        capture_aborted_h <= 1'b0;\n        capture_aborted_seen <= 1'b0;\n      end\n    end",
     "        capture_aborted_seen <= 1'b0;\n      end\n    end",
     "only capture_aborted_seen cleared"),
]


def apply(text, old, new, name):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"{name}: text found {count} times, expected once")
    return text.replace(old, new)
