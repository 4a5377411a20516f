# Mutant 108: entry 1 of slice 2's lane takes port, wave and tile of entry 2 in every cycle without a
# push into it, as if its pop were always high. Fresh, slot and drop keep the real pop.
s/^module unit_crossbar$/module unit_crossbar_mutant/
/queue_entry\[s\]\[e\]\.drop <= entry_drop\[s\]\[e\];$/{
n
a\
          if ((s == 2) && (e == 1) && !(queue_push[s] && (2'(e) == queue_count[s] - 2'(queue_pop[s])))) begin\
            queue_entry[s][e].port <= queue_entry[s][(e + 1) % DEPTH].port;\
            queue_entry[s][e].wave <= queue_entry[s][(e + 1) % DEPTH].wave;\
            queue_entry[s][e].tile <= queue_entry[s][(e + 1) % DEPTH].tile;\
          end
}
