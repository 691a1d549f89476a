# no state machine extraction
setattr -set fsm_encoding {"none"} w:*
