set pin_arrival_budgets {slow 55 fast 40}
