s/if (command_op != OP_SCRUB_READ)$/if (command_op == OP_PROBE_WRITE)/
