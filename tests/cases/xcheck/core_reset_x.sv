// Leaves the core reset pin unknown throughout
`define XCHECK_CORE_RESET_X
