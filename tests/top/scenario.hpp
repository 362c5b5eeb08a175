// =============================================================================
// scenario.hpp    Scenario case files
// =============================================================================

#pragma once

#include <array>
#include <string>
#include <vector>

namespace tb {

struct Action {
    double time_us = 0.0;  // from the start of traffic
    std::vector<std::string> words;
    int line = 0;
};

struct Scenario {
    std::string name;
    std::string file;
    std::string title;
    bool ci = false;
    bool expect_fail = false;  // a bad case, which the checks must reject
    std::string profile = "reference";
    double load = 0.8;
    double mu = 0.0;  // above zero replaces the load bisection of the reference profile
    unsigned seed = 1;
    double traffic_us = 20.0;
    double long_traffic_us = 0.0;
    double drain_us = 400.0;
    bool mep_small = false;
    unsigned age_limit_us = 20;
    int starve_time_us = -1;  // below zero keeps the reset value
    unsigned lock_hold = 0;  // 0 leaves the register at its default
    unsigned window = 16;
    double grant_delay_us = 1.0;
    bool strict_hosts = false;  // hosts drop late copies and older epochs, no grant refresh
    bool hosts_wait = false;    // no grant before the first header-only MEP
    bool obey_throttle = false;  // no beam hits while throttle_p is high

    // a power-up of its own, with its own cables
    bool own_power_up = false;
    double drift_ps = -1.0;  // below zero keeps the bench's drift
    std::array<int, 16> arrival_ps{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1};
    std::vector<Action> actions;
};

// Returns an empty string, or the first error with its line
std::string read_scenario(const std::string& path, Scenario& scenario);

}  // namespace tb
