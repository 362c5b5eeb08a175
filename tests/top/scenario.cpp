// =============================================================================
// scenario.cpp    Scenario case files
// =============================================================================

#include "scenario.hpp"

#include <fstream>
#include <sstream>

namespace tb {

namespace {

bool number(const std::string& text, double& value)
{
    try {
        size_t used = 0;
        value = std::stod(text, &used);
        return used == text.size();
    } catch (...) {
        return false;
    }
}

}  // namespace

std::string read_scenario(const std::string& path, Scenario& s)
{
    std::ifstream in(path);
    if (!in)
        return path + ": cannot be read";
    s.file = path;
    const size_t slash = path.find_last_of('/');
    s.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
    if (s.name.size() > 4 && s.name.compare(s.name.size() - 4, 4, ".txt") == 0)
        s.name.resize(s.name.size() - 4);
    if (s.name.compare(0, 3, "tb_") == 0)
        s.name = s.name.substr(3);

    std::string line;
    int number_line = 0;
    while (std::getline(in, line)) {
        ++number_line;
        const std::string where = path + ":" + std::to_string(number_line) + ": ";
        const size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.resize(hash);
        std::istringstream words(line);
        std::vector<std::string> w;
        for (std::string word; words >> word;)
            w.push_back(word);
        if (w.empty())
            continue;

        double value = 0.0;
        const std::string& key = w[0];
        auto need = [&](size_t count) { return w.size() == count; };
        auto numeric = [&]() { return need(2) && number(w[1], value); };

        if (key == "title") {
            s.title = line.substr(line.find("title") + 5);
            s.title.erase(0, s.title.find_first_not_of(' '));
        } else if (key == "ci" && need(2) && (w[1] == "yes" || w[1] == "no")) {
            s.ci = w[1] == "yes";
        } else if (key == "expect" && need(2) && (w[1] == "pass" || w[1] == "fail")) {
            s.expect_fail = w[1] == "fail";
        } else if (key == "profile" && need(2)) {
            s.profile = w[1];
        } else if (key == "load" && numeric()) {
            s.load = value;
        } else if (key == "mu" && numeric() && value > 0.0) {
            s.mu = value;
        } else if (key == "seed" && numeric()) {
            s.seed = static_cast<unsigned>(value);
        } else if (key == "traffic" && numeric()) {
            s.traffic_us = value;
        } else if (key == "long_traffic" && numeric()) {
            s.long_traffic_us = value;
        } else if (key == "drain" && numeric()) {
            s.drain_us = value;
        } else if (key == "mep_small" && need(2)) {
            s.mep_small = w[1] == "yes";
        } else if (key == "lock_hold" && numeric()) {
            s.lock_hold = static_cast<unsigned>(value);
        } else if (key == "age_limit" && numeric()) {
            s.age_limit_us = static_cast<unsigned>(value);
        } else if (key == "starve_time" && numeric() && value >= 0.0 && value < 1048576.0) {
            s.starve_time_us = static_cast<int>(value);
        } else if (key == "window" && numeric()) {
            s.window = static_cast<unsigned>(value);
        } else if (key == "grant_delay" && numeric()) {
            s.grant_delay_us = value;
        } else if (key == "host_rules" && need(2) && (w[1] == "simple" || w[1] == "strict")) {
            s.strict_hosts = w[1] == "strict";
        } else if (key == "host_start" && need(2) && (w[1] == "grant" || w[1] == "header_only")) {
            s.hosts_wait = w[1] == "header_only";
        } else if (key == "obey_throttle" && need(2) && (w[1] == "yes" || w[1] == "no")) {
            s.obey_throttle = w[1] == "yes";
        } else if (key == "power_up" && need(2) && (w[1] == "shared" || w[1] == "own")) {
            s.own_power_up = w[1] == "own";
        } else if (key == "drift" && numeric() && value >= 0.0) {
            s.drift_ps = value;
        } else if (key == "arrival" && need(3) && number(w[1], value) && value >= 0 && value < 16) {
            const unsigned link = static_cast<unsigned>(value);
            if (!number(w[2], value) || value < 0 || value >= 3125)
                return where + "arrival phase must be 0 to 3124 ps";
            s.arrival_ps[link] = static_cast<int>(value);
        } else if (key == "at" && w.size() >= 3 && number(w[1], value)) {
            Action a;
            a.time_us = value;
            a.words.assign(w.begin() + 2, w.end());
            a.line = number_line;
            if (a.words[0] != "repeat") {
                s.actions.push_back(a);
                continue;
            }

            // one step at COUNT times, PERIOD apart
            double count = 0.0, period = 0.0;
            if (a.words.size() < 4 || !number(a.words[1], count) || !number(a.words[2], period) || count < 1.0 ||
                count != static_cast<double>(static_cast<unsigned>(count)) || period <= 0.0 || a.words[3] == "repeat")
                return where + "cannot read '" + line + "'";
            a.words.erase(a.words.begin(), a.words.begin() + 3);
            for (unsigned n = 0; n < static_cast<unsigned>(count); ++n) {
                a.time_us = value + n * period;
                s.actions.push_back(a);
            }
        } else {
            return where + "cannot read '" + line + "'";
        }
    }

    if (s.mu > 0.0 && s.profile != "reference")
        return path + ": mu sets the reference profile only";

    bool cables = s.drift_ps >= 0.0;
    for (const int arrival : s.arrival_ps)
        cables = cables || arrival >= 0;
    if (cables && !s.own_power_up)
        return path + ": drift and arrival need power_up own, because the shared training has its cables fixed";
    return "";
}

}  // namespace tb
