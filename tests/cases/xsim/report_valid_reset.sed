# Report valid without reset

# Drop the reset value of m_rpt_tvalid, a deliberate fault that xsim-test must catch
/m_rpt_tvalid <= 1'b0;/d
