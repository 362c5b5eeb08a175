// =============================================================================
// bench.hpp    Clocks, pads and models around hub_top
// =============================================================================

#pragma once

#include "checker.hpp"
#include "device.hpp"
#include "ethernet.hpp"
#include "frontends.hpp"
#include "scenario.hpp"

#include <array>
#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <vector>

namespace tb {

constexpr int64_t kNever       = INT64_MAX;
constexpr int64_t kNanosecond  = 1000;
constexpr int64_t kMicrosecond = 1000000;

struct BenchOptions {
    bool long_run = false;
    bool verbose = false;
    uint64_t seed = 1;

    // cables of a scenario that powers up on its own
    double drift_ps = CableConfig().drift_ps;
    std::array<int, 16> arrival_ps{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1};
};

class Bench {
public:
    Bench(VerilatedContext* context, const BenchOptions& options);

    // Power-up until every link has trained and every host knows its port
    std::string start();

    // One scenario from the trained state
    void run(const Scenario& scenario, std::vector<CheckResult>& results);

    // Taps chosen by the training against the eyes of the cable model
    CheckResult eye_centres();

    int64_t now() const { return now_; }
    Checker* checker() { return checker_.get(); }
    FrontEnds& frontends() { return frontends_; }

private:
    // =========================================================================
    // Time steps
    // =========================================================================

    void step();
    void run_until(int64_t time);
    void run_for(double microseconds) { run_until(now_ + static_cast<int64_t>(microseconds * kMicrosecond)); }

    // =========================================================================
    // Timing system
    // =========================================================================

    enum class TtcMode { run, stop_high, stop_low };
    uint64_t send_command(uint8_t type, uint8_t value);
    bool ttc_bit(uint64_t crossing, bool rising) const;

    // =========================================================================
    // Scenario steps
    // =========================================================================

    std::string act(const Scenario& scenario, const Action& action);
    void event_id_reset();
    bool transact(uint16_t type, uint32_t address, uint32_t data, int& status, uint32_t& value);
    void register_request(uint16_t type, uint32_t address, uint32_t data, int expect_status, uint32_t expect_data,
                          bool check_data, const std::string& what);
    void domain_reset(const std::string& domain);
    std::string configure(const Scenario& scenario);
    const Scenario* scenario_ = nullptr;
    void watch_taps();

    // =========================================================================
    // Store, throttle and status steps
    // =========================================================================

    static bool is_store_step(const std::string& verb);
    std::string store_step(const Action& action);
    Check throttle_check_{"throttle_p level"};
    bool throttle_checked_ = false;
    Check counters_{"counter changes"};
    bool counters_checked_ = false;
    std::map<uint32_t, uint32_t> kept_;
    bool obey_throttle_ = false;
    int64_t traffic_start_ = 0;

    BenchOptions options_;
    Device device_;
    int64_t now_ = 0;
    hubmodel::Rng rng_;

    // ttc_clk and PLL_T
    TtcMode ttc_mode_ = TtcMode::run;
    bool ttc_level_ = false;
    int64_t ttc_half_ = 12500;
    int64_t ttc_next_ = 0;
    uint64_t ttc_crossing_ = 0;
    std::map<uint64_t, uint8_t> ttc_commands_;
    uint64_t ttc_free_ = 0;

    int64_t pll_t_start_ = 0;
    int64_t pll_t_period_ = 25000;
    int pll_t_index_ = 8;
    int64_t pll_t_input_ = -1;
    int64_t pll_t_watchdog_ = kNever;
    unsigned pll_t_good_ = 0;
    bool pll_t_lock_ = false;
    uint64_t bx_period_ = 0;
    bool bx_started_ = false;

    // oscillator, PLL_L, PLL_F and PHY clocks
    double osc_scale_ = 1.0;
    uint64_t osc_count_ = 0, local_count_ = 0, fallback_count_ = 0;
    std::array<uint64_t, 4> rx_count_{};
    std::array<double, 4> rx_half_{};
    std::array<bool, 4> rx_level_{};
    int64_t local_lock_time_ = 10 * kMicrosecond;

    int64_t osc_next() const;
    int64_t local_next() const;
    int64_t fallback_next() const;
    int64_t rx_next(unsigned n) const;
    int64_t pll_t_next() const;

    // models
    CableConfig cables_;
    FrontEnds frontends_;
    EdgeHistory edges_;
    std::array<std::unique_ptr<Phy>, 4> phys_;
    std::array<std::unique_ptr<Host>, 4> hosts_;
    std::unique_ptr<Checker> checker_;
    Check registers_{"register access"};
    Check timing_{"timing and throttle"};

    uint64_t eth_edges_ = 0;
    bool throttle_ = false;
    int64_t throttle_since_ = 0;
    int64_t throttle_total_ = 0;
    uint64_t throttle_raised_ = 0;
    std::array<unsigned, 16> tap_last_{};
    std::array<bool, 16> tap_scanned_{};
    std::array<int64_t, 16> tap_since_{};
    // store occupancy over the register bus, long runs only
    bool watch_store_ = false;
    int64_t store_next_ = 0;
    unsigned store_bank_ = 0;
    bool store_waiting_ = false;
    std::array<unsigned, 4> store_peak_{};
    unsigned store_reads_ = 0;
    unsigned store_max_free_ = 0;
    void watch_store();
    uint8_t hub_number_ = 0;

    // =========================================================================
    // Host and credit cases
    // =========================================================================

    struct HeaderOnlyWatch {
        unsigned port;
        int64_t from;
        double first_us;
        double period_us;
        unsigned count;
    };
    void setup_hosts(const Scenario& scenario);
    std::string host_step(const Action& action);
    void host_checks(std::vector<CheckResult>& results);
    Check credits_{"host credit rules"};
    std::vector<HeaderOnlyWatch> header_only_watches_;
    bool host_checks_ = false;
};

}  // namespace tb
