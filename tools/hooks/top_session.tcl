# no cures of nets that switching neighbours could disturb: no limit asks for them
set_signoff_parts -noise_cures 0
