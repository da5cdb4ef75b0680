# deliberate test bug, the bad input of make reg-hold-bad: the register front
# end's ANSWER state lowers cfg_ack while the registered request is still high
/ANSWER: begin/,/end/ s/if (!req_q) begin/if (!(!req_q)) begin/
