# Router settings that are not OpenROAD's. The repair would otherwise buffer
# nets against crosstalk that no limit asks for, and crowd the routes.
set_signoff_parts -noise_cures 0
