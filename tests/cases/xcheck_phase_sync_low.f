+define+XCHECK_NO_PHASE_SYNC
