# Loaded domains file misnamed
s/^load_upf picrite_anc_domains\.upf$/load_upf picrite_anc_domain.upf/
