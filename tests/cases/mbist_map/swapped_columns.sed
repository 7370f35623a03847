# Swap the u_wbank1 and u_wbank2 columns of the plan's fail-flag table
s/^\( *- \)``u_wbank1``$/\1``u_wbank_swapped``/
s/^\( *- \)``u_wbank2``$/\1``u_wbank1``/
s/^\( *- \)``u_wbank_swapped``$/\1``u_wbank2``/
