// =============================================================================
// bench.cpp    Clocks, pads and models around hub_top
// =============================================================================

#include "bench.hpp"

#include "eye.hpp"
#include "registers.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <set>

namespace tb {

using namespace hubmodel;

namespace {

// =============================================================================
// Fixed values of the bench
// =============================================================================

// One-way cable lengths in metres, up to the longest allowed (20 m)
constexpr std::array<double, 16> kCableMetres = {0.5, 20.0, 3.0,  12.5, 7.0,  1.0,  18.0, 9.5,
                                                 15.0, 2.0, 5.5,  11.0, 16.5, 4.0,  8.0,  13.5};

constexpr double kOscillatorPpm                 = 30.0;
constexpr std::array<double, 4> kPhyPpm         = {100.0, -100.0, 37.0, -61.0};
constexpr int64_t kTtcPeriod                    = 25000;
constexpr int64_t kBitCell                      = kTtcPeriod / 8;
constexpr unsigned kLockPeriods                 = 400;
constexpr int64_t kLockTolerance                = 250;
constexpr unsigned kTapsTop                     = 127;
constexpr int64_t kTrainTimeout                 = 20000 * kMicrosecond;
constexpr int64_t kTapsSteady                   = 50 * kMicrosecond;

uint64_t load_crossings = 10000;

// Link load of a traffic configuration, as the model defines it
double measure_load(const TrafficConfig& config)
{
    TrafficGenerator generator(config);
    double characters = 0.0;
    for (uint64_t n = 0; n < load_crossings; ++n) {
        const Crossing crossing = generator.next();
        for (unsigned link = 0; link < kLinks; ++link)
            characters += static_cast<double>(fragment_characters(region_hits(crossing.planes[link / 4], link % 4)));
    }
    return characters / (kLinks * load_crossings * (static_cast<double>(kTicksPerCrossing) / kTicksPerSlot));
}

std::string text(const char* format, double value)
{
    char buffer[64];
    std::snprintf(buffer, sizeof buffer, format, value);
    return buffer;
}

std::string hex(uint32_t value)
{
    char buffer[16];
    std::snprintf(buffer, sizeof buffer, "0x%04X", value);
    return buffer;
}

}  // namespace

// =============================================================================
// Set-up
// =============================================================================

Bench::Bench(VerilatedContext* context, const BenchOptions& options)
    : options_(options), device_(context), rng_(options.seed * 7919 + 17), frontends_(cables_, options.seed)
{
    cables_.drift_ps = options.drift_ps;
    for (unsigned k = 0; k < 16; ++k) {
        cables_.length_m[k] = kCableMetres[k];
        if (options.arrival_ps[k] < 0)
            continue;
        const int64_t round_trip = std::llround(2.0 * cables_.length_m[k] * cables_.delay_ps_per_m);
        cables_.extra_ps[k] = static_cast<double>(((options.arrival_ps[k] - round_trip) % kBitCell + kBitCell) % kBitCell);
    }
    frontends_ = FrontEnds(cables_, options.seed);
    osc_scale_ = 1.0 / (1.0 + kOscillatorPpm * 1e-6);
    for (unsigned n = 0; n < 4; ++n) {
        rx_half_[n] = 4000.0 / (1.0 + kPhyPpm[n] * 1e-6);
        phys_[n] = std::make_unique<Phy>(n);
        hosts_[n] = std::make_unique<Host>(n, *phys_[n]);
        Host* host = hosts_[n].get();
        const bool verbose = options_.verbose;
        phys_[n]->on_frame = [host, n, verbose](std::vector<uint8_t>&& frame, bool lost, int64_t now) {
            if (verbose) {
                std::printf("  %.3f us port %u frame of %zu bytes%s:", now / 1e6, n, frame.size(), lost ? " lost" : "");
                for (size_t i = 8; i < frame.size() && i < 8 + 96; ++i)
                    std::printf("%s%02X", (i - 8) % 8 ? "" : " ", frame[i]);
                std::printf("\n");
            }
            host->receive(std::move(frame), lost, now);
        };
    }
}

std::string Bench::start()
{
    device_.eval();
    const std::string problem = device_.bind();
    if (!problem.empty())
        return problem;

    // every link must run a full scan and then hold its tap
    while (now_ < kTrainTimeout) {
        run_for(1.0);
        watch_taps();
        bool trained = true;
        for (unsigned k = 0; k < 16; ++k)
            trained = trained && tap_scanned_[k] && now_ - tap_since_[k] >= kTapsSteady;
        if (trained)
            break;
    }
    if (now_ >= kTrainTimeout) {
        std::string taps;
        for (unsigned k = 0; k < 16; ++k)
            taps += " " + std::to_string(device_.tap[k].get()) + (tap_scanned_[k] ? "" : "*");
        return "links not trained after 20 ms, taps" + taps + " (* never reached the top tap)";
    }

    const int64_t limit = now_ + 300 * kMicrosecond;
    while (now_ < limit) {
        run_for(1.0);
        bool known = true;
        for (const auto& host : hosts_)
            known = known && host->arp_done;
        if (known)
            return "";
    }
    return "no ARP reply from every port within 300 us of training";
}

void Bench::watch_taps()
{
    for (unsigned k = 0; k < 16; ++k) {
        const unsigned tap = static_cast<unsigned>(device_.tap[k].get());
        if (tap == kTapsTop)
            tap_scanned_[k] = true;
        if (tap != tap_last_[k]) {
            tap_last_[k] = tap;
            tap_since_[k] = now_;
        }
    }
}

// =============================================================================
// Eye centres
// =============================================================================

// The placed tap is a whole tap, within half a tap of the centre, and one tap
// at either end of the window may be judged otherwise by the scan than by
// the model, which moves the centre by another half tap.
constexpr double kCentreTolerance = 1.0;

CheckResult Bench::eye_centres()
{
    Check check("eye centres");
    const unsigned taps = kTapsTop + 1;
    const int64_t band = static_cast<int64_t>(cables_.jitter_ps);
    if (cables_.drift_ps != 0.0) {
        check.error("the cable drift is " + text("%.0f", cables_.drift_ps) +
                    " ps, so the eye moved during the scan and the model gives no window to compare with");
        return check.result("");
    }
    if (edges_.count() < 65) {
        check.error("too few clk_link edges to place the bit boundaries");
        return check.result("");
    }

    std::string placed;
    unsigned worst_link = 0;
    double worst = 0.0;
    for (unsigned k = 0; k < 16; ++k) {
        const unsigned tap = static_cast<unsigned>(device_.tap[k].get());

        // clean taps keep clear of the jitter band at every recent edge
        std::vector<bool> clean(taps, true);
        for (unsigned d = 0; d < taps; ++d) {
            const int64_t delay = static_cast<int64_t>(d) * device_.tap_step_ps[k];
            for (uint64_t i = edges_.count() - 64; i < edges_.count() && clean[d]; ++i) {
                const int64_t at = frontends_.sample_time(k, edges_.at(i), delay);
                const int64_t n = edges_.find(at);
                if (n < 0 || static_cast<uint64_t>(n) >= i) {
                    check.error("link " + std::to_string(k) + " tap " + std::to_string(d) +
                                ": the sampled bit is outside the edge history");
                    return check.result("");
                }
                const uint64_t edge = static_cast<uint64_t>(n);
                clean[d] = at - edges_.at(edge) >= band && edges_.at(edge + 1) - at >= band;
            }
        }

        const std::vector<TapWindow> windows = widest_windows(clean);
        if (windows.empty()) {
            check.error("link " + std::to_string(k) + " at tap " + std::to_string(tap) +
                        ": the model has no clean tap, bad taps " + tap_ranges(clean, false));
            continue;
        }
        const TapWindow* nearest = &windows.front();
        for (const TapWindow& w : windows)
            if (tap_distance(tap, w.centre, taps) < tap_distance(tap, nearest->centre, taps))
                nearest = &w;
        const double off = tap_distance(tap, nearest->centre, taps);
        if (off > worst) {
            worst = off;
            worst_link = k;
        }
        placed += " " + std::to_string(k) + ":" + std::to_string(tap) + text("/%.1f", nearest->centre);
        if (off > kCentreTolerance)
            check.error("link " + std::to_string(k) + " at tap " + std::to_string(tap) + ", " + text("%.1f", off) +
                        " taps from the centre; widest error-free window " + window_text(*nearest, taps) +
                        (windows.size() > 1 ? " (one of " + std::to_string(windows.size()) + ")" : "") +
                        "; bad taps " + tap_ranges(clean, false));
    }
    check.note("link:tap/centre" + placed);
    return check.result("largest offset " + text("%.1f", worst) + " taps on link " + std::to_string(worst_link) +
                        ", tolerance " + text("%.1f", kCentreTolerance));
}

// =============================================================================
// Clock edges
// =============================================================================

int64_t Bench::pll_t_next() const
{
    if (pll_t_index_ < 8)
        return pll_t_start_ + pll_t_index_ * pll_t_period_ / 8;
    return pll_t_watchdog_;
}

int64_t Bench::osc_next() const { return std::llround((osc_count_ + 1) * 20000.0 * osc_scale_); }
int64_t Bench::local_next() const { return std::llround((local_count_ + 1) * 2000.0 * osc_scale_) + 700; }
int64_t Bench::fallback_next() const { return std::llround((fallback_count_ + 1) * 6250.0 * osc_scale_) + 1300; }

int64_t Bench::rx_next(unsigned n) const
{
    return std::llround((rx_count_[n] + 1) * rx_half_[n]) + 300 * n;
}

void Bench::step()
{
    int64_t t = std::min({ttc_next_, pll_t_next(), osc_next(), local_next(), fallback_next()});
    for (unsigned n = 0; n < 4; ++n)
        t = std::min(t, rx_next(n));
    Vhub_top& top = device_.top();

    bool link_edge = false, bx_edge = false, bx_rise = false, eth_90_edge = false, local_edge = false;
    std::array<int, 4> rx_edge{-1, -1, -1, -1};

    // timing clock, which launches each PLL_T output period
    if (ttc_next_ == t) {
        const bool stop = (ttc_mode_ == TtcMode::stop_high && ttc_level_) ||
                          (ttc_mode_ == TtcMode::stop_low && !ttc_level_);
        if (stop) {
            ttc_next_ = kNever;
        } else {
            ttc_level_ = !ttc_level_;
            top.ttc_clk_p = ttc_level_;
            ttc_next_ = t + ttc_half_;
            if (ttc_level_) {
                ++ttc_crossing_;
                if (pll_t_input_ >= 0) {
                    const int64_t period = t - pll_t_input_;
                    if (std::llabs(period - kTtcPeriod) <= kLockTolerance) {
                        ++pll_t_good_;
                    } else {
                        pll_t_good_ = 0;
                        pll_t_lock_ = false;
                    }
                    pll_t_period_ = std::clamp<int64_t>(period, 20000, 60000);
                }
                pll_t_input_ = t;
                if (pll_t_good_ >= kLockPeriods && !pll_t_lock_)
                    frontends_.timing_locked(t);
                if (pll_t_good_ >= kLockPeriods)
                    pll_t_lock_ = true;
                pll_t_start_ = t;
                pll_t_index_ = 0;
                pll_t_watchdog_ = t + pll_t_period_ * 3 / 2;
            }
        }
    }

    // PLL_T outputs, all edges derived from one period
    if (pll_t_next() == t) {
        if (pll_t_index_ < 8) {
            const int i = pll_t_index_++;
            const bool link = i % 2 == 0;
            device_.link_clock.set(link);
            link_edge = true;
            if (i % 2 == 0)
                device_.core_clock.set(i % 4 == 0);
            if (i % 4 == 0) {
                device_.bx_clock.set(i == 0);
                bx_edge = true;
                bx_rise = i == 0;
            }
        } else {
            pll_t_lock_ = false;
            pll_t_good_ = 0;
            pll_t_watchdog_ = kNever;
        }
    }
    device_.timing_lock.set(pll_t_lock_);

    // oscillator and local PLLs
    if (osc_next() == t) {
        ++osc_count_;
        top.clk_osc = osc_count_ & 1;
    }
    if (local_next() == t) {
        const uint64_t i = local_count_++ % 8;
        if (i % 2 == 0) {
            device_.eth_clock.set(i % 4 == 0);
            if (i % 4 == 0)
                device_.ctrl_clock.set(i == 0);
            local_edge = true;
        } else {
            device_.eth_90_clock.set(i % 4 == 1);
            eth_90_edge = true;
        }
        device_.local_lock.set(t >= local_lock_time_);
    }
    if (fallback_next() == t) {
        ++fallback_count_;
        device_.fallback_clock.set(fallback_count_ & 1);
        device_.fallback_lock.set(t >= local_lock_time_);
    }
    for (unsigned n = 0; n < 4; ++n) {
        if (rx_next(n) == t) {
            ++rx_count_[n];
            rx_level_[n] = !rx_level_[n];
            rx_edge[n] = rx_level_[n];
        }
    }

    // pads ahead of the edges
    if (link_edge) {
        edges_.add(t);
        uint16_t pads = 0;
        for (unsigned k = 0; k < 16; ++k) {
            const int64_t delay = static_cast<int64_t>(device_.tap[k].get()) * device_.tap_step_ps[k];
            if (frontends_.sample(k, t, delay, edges_, rng_.next()))
                pads |= static_cast<uint16_t>(1u << k);
        }
        top.link_rx_p = pads;
    }
    if (bx_edge) {
        if (bx_rise && bx_started_)
            ++bx_period_;
        bx_started_ = true;
        top.ttc_data_p = ttc_bit(bx_period_, bx_rise);
    }
    for (unsigned n = 0; n < 4; ++n) {
        if (rx_edge[n] < 0)
            continue;
        uint8_t rxd = 0;
        bool ctl = false;
        phys_[n]->drive(rx_edge[n] == 1, rxd, ctl);
        top.rgmii_rxc = static_cast<uint8_t>((top.rgmii_rxc & ~(1u << n)) | (rx_edge[n] << n));
        top.rgmii_rxd = static_cast<uint16_t>((top.rgmii_rxd & ~(0xFu << (4 * n))) | (rxd << (4 * n)));
        top.rgmii_rx_ctl = static_cast<uint8_t>((top.rgmii_rx_ctl & ~(1u << n)) | (ctl << n));
    }

    device_.eval();
    now_ = t;

    // front-end command line, crossing by crossing
    if (bx_edge) {
        frontends_.command_bit(top.fe_cmd_p, bx_rise);
        if (!bx_rise) {
            const uint64_t id = extended_id(frontends_.epoch(), static_cast<int64_t>(frontends_.count()));
            frontends_.crossing_done(bx_period_);
            if (checker_)
                checker_->crossing(id, t);
        }
        const bool throttle = top.throttle_p;
        if (throttle && !throttle_) {
            throttle_since_ = t;
            ++throttle_raised_;
        } else if (!throttle && throttle_) {
            throttle_total_ += t - throttle_since_;
        }
        throttle_ = throttle;
        if (obey_throttle_)
            frontends_.hold(throttle);
    }

    if (eth_90_edge) {
        for (unsigned n = 0; n < 4; ++n)
            phys_[n]->sample((top.rgmii_txc >> n) & 1, (top.rgmii_txd >> (4 * n)) & 15, (top.rgmii_tx_ctl >> n) & 1, t);
    }
    if (local_edge && (++eth_edges_ % 32) == 0) {
        for (unsigned n = 0; n < 4; ++n) {
            phys_[n]->held_in_reset = !top.phy_reset_n;
            hosts_[n]->tick(t);
        }
    }
}

void Bench::run_until(int64_t time)
{
    while (now_ < time) {
        step();
        if (watch_store_ && now_ >= store_next_)
            watch_store();
    }
}

// One bank-free read every 5 us, banks in turn. A bank holds 4,096 words.
void Bench::watch_store()
{
    store_next_ = now_ + 5 * kMicrosecond;
    if (store_waiting_ || !hosts_[0]->requests_idle())
        return;
    store_waiting_ = true;
    const unsigned bank = store_bank_++ % 4;
    RegisterRequest r;
    r.type = reg::kRead;
    r.address = reg::kBankFree + 4 * bank;
    r.done = [this, bank](int status, uint32_t data) {
        store_waiting_ = false;
        if (status != reg::done)
            return;
        ++store_reads_;
        store_max_free_ = std::max(store_max_free_, data);
        const unsigned used = data < 4096 ? 4096 - data : 0;
        store_peak_[bank] = std::max(store_peak_[bank], used);
    };
    hosts_[0]->request(r);
}

// =============================================================================
// Timing system
// =============================================================================

// A command takes four crossings from its start bit, which is always the
// rising-edge bit here, so commands are spaced by at least one crossing.
uint64_t Bench::send_command(uint8_t type, uint8_t value)
{
    const uint64_t start = std::max(ttc_crossing_ + 2, ttc_free_);
    const uint8_t bits = static_cast<uint8_t>(0x80 | ((type & 7) << 4) | (value & 15));
    for (unsigned c = 0; c < 4; ++c)
        ttc_commands_[start + c] = static_cast<uint8_t>((bits >> (6 - 2 * c)) & 3);
    ttc_free_ = start + 5;
    return start;
}

bool Bench::ttc_bit(uint64_t crossing, bool rising) const
{
    // bx period P is launched by ttc_clk rising edge P + 1, counted from 1
    const auto it = ttc_commands_.find(crossing + 1);
    if (it == ttc_commands_.end())
        return false;
    return rising ? (it->second >> 1) & 1 : it->second & 1;
}

void Bench::event_id_reset()
{
    const uint64_t seen = frontends_.resets_seen();
    send_command(1, 0);
    const int64_t limit = now_ + 20 * kMicrosecond;
    while (frontends_.resets_seen() == seen && now_ < limit)
        step();
    if (frontends_.resets_seen() == seen)
        timing_.error("event-ID reset not relayed on fe_cmd within 20 us");
    run_for(0.1);
}

// =============================================================================
// Register access
// =============================================================================

bool Bench::transact(uint16_t type, uint32_t address, uint32_t data, int& status, uint32_t& value)
{
    bool finished = false;
    RegisterRequest r;
    r.type = type;
    r.address = address;
    r.data = data;
    r.done = [&](int s, uint32_t d) {
        finished = true;
        status = s;
        value = d;
    };
    hosts_[0]->request(r);
    const int64_t limit = now_ + 400 * kMicrosecond;
    while (!finished && now_ < limit)
        step();
    if (!finished)
        status = reg::no_response;
    return finished;
}

void Bench::register_request(uint16_t type, uint32_t address, uint32_t data, int expect_status,
                             uint32_t expect_data, bool check_data, const std::string& what)
{
    int status = 0;
    uint32_t value = 0;
    const bool finished = transact(type, address, data, status, value);

    char line[160];
    std::snprintf(line, sizeof line, "%s: %s 0x%04X gave status %d data 0x%08X", what.c_str(),
                  type == reg::kWrite ? "write" : "read", address, status, value);
    if (!finished)
        registers_.error(std::string(line) + ", no response in 400 us");
    else if (expect_status >= 0 && status != expect_status)
        registers_.error(std::string(line) + ", expected status " + std::to_string(expect_status));
    else if (check_data && value != expect_data)
        registers_.error(std::string(line) + ", expected data " + hex(expect_data));
    else if (options_.verbose)
        std::printf("  %s\n", line);
}

void Bench::domain_reset(const std::string& domain)
{
    // a register of the domain and a value it may hold; scratch registers
    // where the domain has one, otherwise a setting written with its default
    struct Target {
        unsigned bit;
        uint32_t address;
        uint32_t value;
    };
    static const std::map<std::string, Target> domains = {
        {"bx", {reg::kBx, reg::kBxScratch, 0x5C000000u}},
        {"link", {reg::kLink, reg::kLinkScratch, 0x5C000001u}},
        {"core", {reg::kCore, reg::kMargin, 16}},
        {"eth", {reg::kEth, reg::kPortIp3, 0xC0A8640Du}},
        {"ctrl", {reg::kCtrl, reg::kScratch, 0x5C000004u}},
        {"rx0", {reg::kRx0, reg::kScratch, 0x5C000005u}},
        {"rx1", {reg::kRx0 + 1, reg::kScratch, 0x5C000006u}},
        {"rx2", {reg::kRx0 + 2, reg::kScratch, 0x5C000007u}},
        {"rx3", {reg::kRx0 + 3, reg::kScratch, 0x5C000008u}},
    };
    const auto found = domains.find(domain);
    if (found == domains.end()) {
        registers_.error("no domain " + domain);
        return;
    }
    const Target target = found->second;
    const std::string what = "reset of " + domain;

    register_request(reg::kWrite, reg::kResetRequest, 1u << target.bit, reg::done, 0, false, what + ", request");

    if (target.bit <= reg::kCore) {
        // held while the bit is set: release, then an access straight behind
        register_request(reg::kRead, reg::kResetState, 0, reg::done, 1u << target.bit, false, what + ", state");
        bool finished = false;
        int status = -1;
        RegisterRequest release, access;
        release.type = reg::kWrite;
        release.address = reg::kResetRequest;
        release.done = [](int, uint32_t) {};
        access.type = reg::kRead;
        access.address = target.address;
        access.done = [&](int s, uint32_t) {
            finished = true;
            status = s;
        };
        hosts_[0]->request(release);
        hosts_[0]->request(access);
        const int64_t limit = now_ + 400 * kMicrosecond;
        while (!finished && now_ < limit)
            step();
        if (!finished || (status != reg::done && status != reg::in_reset))
            registers_.error(what + ": access right after the release gave status " + std::to_string(status) +
                             ", expected 0 or 1");
    } else {
        // deferred pulse, about 131 us after the request
        run_for(200.0);
        if (target.bit == reg::kEth || target.bit == reg::kCtrl)
            for (auto& host : hosts_)
                host->forget_ident();
    }

    // the domain answers again and keeps a write
    for (int attempt = 0; attempt < 20; ++attempt) {
        int status = 0;
        uint32_t value = 0;
        if (transact(reg::kRead, target.address, 0, status, value) && status == reg::done)
            break;
        run_for(5.0);
    }
    register_request(reg::kWrite, target.address, target.value, reg::done, 0, false, what + ", write after");
    register_request(reg::kRead, target.address, 0, reg::done, target.value, true, what + ", read back");

    if (target.bit == reg::kCtrl && scenario_) {
        const std::string problem = configure(*scenario_);
        if (!problem.empty())
            registers_.error(what + ", settings written again: " + problem);
    }
}

// =============================================================================
// Scenario
// =============================================================================

std::string Bench::act(const Scenario& scenario, const Action& a)
{
    const auto& w = a.words;
    auto arg = [&](size_t i) { return i < w.size() ? std::stoul(w[i]) : 0ul; };
    const std::string& verb = w[0];

    if (verb == "beam" && w.size() == 2) {
        frontends_.set_beam(w[1] == "on");
    } else if (verb == "reset") {
        send_command(1, 0);
    } else if (verb == "calibrate") {
        send_command(2, 0);
    } else if (verb == "command" && w.size() == 3) {
        send_command(static_cast<uint8_t>(arg(1)), static_cast<uint8_t>(arg(2)));
    } else if (verb == "corrupt" && w.size() == 3) {
        frontends_.corrupt_next(static_cast<unsigned>(arg(1)),
                                w[2] == "crc" ? Corruption::crc : Corruption::bad_character);
    } else if (verb == "burst" && w.size() == 3) {
        frontends_.add_burst(static_cast<unsigned>(arg(1)), static_cast<unsigned>(arg(2)));
    } else if (verb == "behind" && w.size() == 3) {
        // past LATENCY_MAX at its default, so that the event has closed
        if (arg(1) > 15 || arg(2) <= 256)
            return scenario.file + ":" + std::to_string(a.line) +
                   ": behind needs a link up to 15 and more than 256 crossings";
        frontends_.add_behind(static_cast<unsigned>(arg(1)), arg(2));
    } else if (verb == "single" && w.size() == 3) {
        frontends_.add_single(arg(1), static_cast<unsigned>(arg(2)));
    } else if (verb == "ttc" && w.size() >= 2) {
        if (w[1] != "resume")
            checker_->timing_lost(extended_id(frontends_.epoch(), static_cast<int64_t>(frontends_.count())));
        if (w[1] == "stop_high")
            ttc_mode_ = TtcMode::stop_high;
        else if (w[1] == "stop_low")
            ttc_mode_ = TtcMode::stop_low;
        else if (w[1] == "slow")
            ttc_half_ = w.size() == 3 ? static_cast<int64_t>(arg(2)) / 2 : 15000;
        else if (w[1] == "resume") {
            ttc_mode_ = TtcMode::run;
            ttc_half_ = kTtcPeriod / 2;
            frontends_.realign_after_lock();
            if (ttc_next_ == kNever)
                ttc_next_ = now_ + ttc_half_;
        } else
            return "unknown ttc step " + w[1];
    } else if (verb == "phy" && w.size() == 3) {
        phys_[arg(1) & 3]->set_up(w[2] == "up");
    } else if (verb == "lose_mep" && w.size() == 3) {
        hosts_[arg(1) & 3]->lose_meps(static_cast<unsigned>(arg(2)));
    } else if (verb == "lose_credit" && w.size() == 3) {
        hosts_[arg(1) & 3]->lose_credits(static_cast<unsigned>(arg(2)));
    } else if (verb == "grant_delay" && w.size() == 3) {
        hosts_[arg(1) & 3]->config.grant_delay_us = std::stod(w[2]);
    } else if (verb == "tolerate" && w.size() == 2) {
        // events from this many crossings back to the end of the epoch
        const uint64_t back = arg(1);
        const uint64_t count = frontends_.count();
        const uint64_t epoch = frontends_.epoch();
        checker_->tolerate(extended_id(static_cast<uint8_t>(epoch), static_cast<int64_t>(count > back ? count - back : 0)),
                           (epoch << 32) | 0xFFFFFFFFULL);
    } else if (verb == "write" && w.size() == 3) {
        register_request(reg::kWrite, static_cast<uint32_t>(std::stoul(w[1], nullptr, 0)),
                         static_cast<uint32_t>(std::stoul(w[2], nullptr, 0)), reg::done, 0, false, "step");
    } else if (verb == "read" && w.size() == 3) {
        register_request(reg::kRead, static_cast<uint32_t>(std::stoul(w[1], nullptr, 0)), 0, reg::done,
                         static_cast<uint32_t>(std::stoul(w[2], nullptr, 0)), true, "step");
    } else if (verb == "domain_reset" && w.size() == 2) {
        domain_reset(w[1]);
    } else if (verb == "restart" || verb == "hold" || verb == "expect_header_only" || verb == "expect_drained") {
        const std::string problem = host_step(a);
        return problem.empty() ? "" : scenario.file + ":" + std::to_string(a.line) + ": " + problem;
    } else if (verb == "falsify" && w.size() == 2 && (w[1] == "record" || w[1] == "event")) {
        checker_->falsify(w[1]);
    } else if (verb == "deliver_within" && w.size() == 2 && std::stod(w[1]) > 0.0) {
        const uint64_t from = extended_id(frontends_.epoch(), static_cast<int64_t>(frontends_.count()));
        checker_->deliver_within(from, static_cast<int64_t>(std::stod(w[1]) * kMicrosecond));
    } else if (is_store_step(verb)) {
        const std::string problem = store_step(a);
        return problem.empty() ? "" : scenario.file + ":" + std::to_string(a.line) + ": " + problem;
    } else {
        return scenario.file + ":" + std::to_string(a.line) + ": unknown step";
    }
    return "";
}

// =============================================================================
// Store, throttle and status steps
// =============================================================================

bool Bench::is_store_step(const std::string& verb)
{
    static const std::set<std::string> verbs = {"isolated",    "block",     "throttle",  "await_throttle",
                                                "wait",        "consume",   "restart_credit",
                                                "grant_ahead", "grant_old", "read_bits", "read_keep",
                                                "read_change"};
    return verbs.count(verb) > 0;
}

std::string Bench::store_step(const Action& a)
{
    const auto& w = a.words;
    const std::string& verb = w[0];
    auto number = [&](size_t i) { return static_cast<uint32_t>(std::stoul(w[i], nullptr, 0)); };
    auto host = [&]() -> Host& { return *hosts_[number(1) & 3]; };
    const std::string at = text("at %.2f us: ", static_cast<double>(now_ - traffic_start_) / kMicrosecond);

    if (verb == "isolated" && (w.size() == 3 || (w.size() == 4 && w[3] == "discard"))) {
        if (number(2) > 1024)
            return "isolated hits are at most 1,024 per link";
        frontends_.add_isolated(static_cast<uint16_t>(number(1)), number(2), w.size() == 4);
    } else if (verb == "block" && w.size() == 3) {
        frontends_.add_block(number(1), number(2));

    } else if (verb == "throttle" && w.size() == 2 && (w[1] == "low" || w[1] == "high")) {
        throttle_checked_ = true;
        const bool high = device_.top().throttle_p;
        if (high != (w[1] == "high"))
            throttle_check_.error(at + "throttle_p is " + (high ? "high" : "low") + ", expected " + w[1]);
    } else if (verb == "await_throttle" && w.size() == 2) {
        throttle_checked_ = true;
        const int64_t limit = now_ + static_cast<int64_t>(std::stod(w[1]) * kMicrosecond);
        while (!throttle_ && now_ < limit)
            step();
        if (throttle_)
            throttle_check_.note(text("throttle_p high at %.2f us", static_cast<double>(now_ - traffic_start_) /
                                                                       kMicrosecond));
        else
            throttle_check_.error(at + "throttle_p did not rise within " + w[1] + " us");
    } else if (verb == "wait" && w.size() == 2) {
        run_for(std::stod(w[1]));

    } else if (verb == "consume" && w.size() == 3 && (w[2] == "on" || w[2] == "off")) {
        host().consuming = w[2] == "on";
    } else if (verb == "restart_credit" && w.size() == 3) {
        // new epoch with credit for exactly that many MEPs
        host().restart_with_credit(checker_->next_sequence(number(1) & 3) + number(2) - 1, now_);
    } else if (verb == "grant_ahead" && w.size() == 3) {
        host().send_credit(host().config.epoch, checker_->next_sequence(number(1) & 3) + number(2));
    } else if (verb == "grant_old" && w.size() == 2) {
        host().send_credit(static_cast<uint16_t>(host().config.epoch - 1),
                           checker_->next_sequence(number(1) & 3) + host().config.window - 1);

    } else if (verb == "read_bits" && w.size() == 4) {
        int status = 0;
        uint32_t value = 0;
        const uint32_t address = number(1), mask = number(2), expected = number(3);
        char line[160];
        const bool finished = transact(reg::kRead, address, 0, status, value);
        std::snprintf(line, sizeof line, "read 0x%04X gave status %d data 0x%08X, expected 0x%X under mask 0x%X",
                      address, status, value, expected, mask);
        if (!finished || status != reg::done || (value & mask) != expected)
            registers_.error(at + line);
        else if (options_.verbose)
            std::printf("  %s\n", line);

    } else if (verb == "read_keep" && w.size() == 2) {
        counters_checked_ = true;
        int status = 0;
        uint32_t value = 0;
        const uint32_t address = number(1);
        kept_.erase(address);
        if (!transact(reg::kRead, address, 0, status, value) || status != reg::done)
            counters_.error(at + "read " + hex(address) + " gave status " + std::to_string(status) +
                            ", so its later change cannot be checked");
        else
            kept_[address] = value;
    } else if (verb == "read_change" && w.size() == 3) {
        counters_checked_ = true;
        int status = 0;
        uint32_t value = 0;
        const uint32_t address = number(1), change = number(2);
        const auto kept = kept_.find(address);
        if (kept == kept_.end()) {
            counters_.error(at + hex(address) + " has no value kept by an earlier read_keep");
        } else if (!transact(reg::kRead, address, 0, status, value) || status != reg::done) {
            counters_.error(at + "read " + hex(address) + " gave status " + std::to_string(status));
        } else {
            const uint32_t rise = value - kept->second;
            const std::string line = hex(address) + " went from " + std::to_string(kept->second) + " to " +
                                     std::to_string(value) + ", a change of " + std::to_string(rise);
            if (rise != change)
                counters_.error(at + line + ", expected " + std::to_string(change));
            else
                counters_.note(at + line);
        }
    } else {
        return "unknown step";
    }
    return "";
}

// Settings of the case, written at its start and again after a clk_ctrl
// reset, which returns every register to its reset value (specification,
// Section 12.2)
std::string Bench::configure(const Scenario& s)
{
    int status = 0;
    uint32_t value = 0;
    if (!transact(reg::kWrite, reg::kMepSize, s.mep_small ? 1 : 0, status, value) || status != reg::done)
        return "MEP size register " + hex(reg::kMepSize) + " gave status " + std::to_string(status);

    if (s.lock_hold > 0 &&
        (!transact(reg::kWrite, reg::kLockHold, s.lock_hold, status, value) || status != reg::done))
        return "lock hold register " + hex(reg::kLockHold) + " gave status " + std::to_string(status);

    // MEPs close by age within the drain time
    if (!transact(reg::kWrite, reg::kAgeLimit, s.age_limit_us, status, value) || status != reg::done)
        return "age limit register " + hex(reg::kAgeLimit) + " gave status " + std::to_string(status);

    if (s.starve_time_us >= 0 &&
        (!transact(reg::kWrite, reg::kStarveTime, static_cast<uint32_t>(s.starve_time_us), status, value) ||
         status != reg::done))
        return "starvation time register " + hex(reg::kStarveTime) + " gave status " + std::to_string(status);
    return "";
}

void Bench::run(const Scenario& s, std::vector<CheckResult>& results)
{
    Check setup("scenario set-up");

    // hub number, the expected MEP source
    int status = 0;
    uint32_t value = 0;
    if (transact(reg::kRead, reg::kHubNumber, 0, status, value) && status == reg::done)
        hub_number_ = static_cast<uint8_t>(value);
    else
        setup.error("hub number register " + hex(reg::kHubNumber) + " gave status " +
                    std::to_string(status));

    scenario_ = &s;
    const std::string problem = configure(s);
    if (!problem.empty())
        setup.error(problem);

    checker_ = std::make_unique<Checker>(s.mep_small ? kMepSmallBytes : kMepDefaultBytes, hub_number_);
    Checker& checker = *checker_;
    frontends_.on_fragment = [&checker](const SentFragment& f) { checker.fragment(f); };
    frontends_.on_calibration = [&checker](uint64_t id) { checker.calibration(id); };
    frontends_.on_sent = [&checker](unsigned link, uint64_t id) { checker.sent(link, id); };
    frontends_.on_discard = [&checker](uint64_t id) { checker.tolerate(id, id); };
    frontends_.on_realign = [&checker](unsigned link, uint64_t id) { checker.realigned(link, id); };
    frontends_.set_lock_hold(static_cast<int64_t>(s.lock_hold ? s.lock_hold : 1000) * 1024000);
    obey_throttle_ = s.obey_throttle;
    for (unsigned n = 0; n < 4; ++n) {
        Host* host = hosts_[n].get();
        host->config.window = s.window;
        host->config.grant_delay_us = s.grant_delay_us;
        host->on_mep = [&checker, host, n](const std::vector<uint8_t>& payload, bool lost, int64_t now) {
            checker.mep(n, payload, lost, host->mep_epoch, now);
        };
        host->error = [&checker, n](const std::string& e) { checker.frames.error("port " + std::to_string(n) + " " + e); };
    }
    setup_hosts(s);

    // traffic
    TrafficConfig traffic;
    traffic.seed = s.seed;
    if (!parse_profile(s.profile, traffic.profile)) {
        setup.error("unknown profile " + s.profile);
        results.push_back(setup.result(""));
        return;
    }
    std::string traffic_text;
    if (traffic.profile == Profile::reference && s.mu > 0.0) {
        traffic.mu = s.mu;
        traffic_text = "reference profile, mu " + text("%.5f", traffic.mu) + " as set by the case";
    } else if (traffic.profile == Profile::reference) {
        double low = 0.0, high = 2.0;
        for (int i = 0; i < 14; ++i) {
            traffic.mu = 0.5 * (low + high);
            (measure_load(traffic) < s.load ? low : high) = traffic.mu;
        }
        traffic.mu = 0.5 * (low + high);
        traffic_text = "reference profile, mu " + text("%.5f", traffic.mu);
    } else if (traffic.profile == Profile::one_hit) {
        traffic_text = "one-hit profile, a fixed pattern on links 0 to " + std::to_string(kOneHitLinks - 1);
    } else {
        traffic.burst_period = 16;
        const double offered = measure_load(traffic);
        traffic.burst_period = std::max(1u, static_cast<unsigned>(std::lround(16.0 * offered / s.load)));
        traffic_text = std::string(profile_name(traffic.profile)) + " profile, one burst in " +
                       std::to_string(traffic.burst_period) + " crossings";
    }
    traffic_text += ", load " + text("%.3f", measure_load(traffic)) + " on " + std::to_string(load_crossings) +
                    " crossings of seed " + std::to_string(s.seed);
    frontends_.set_traffic(traffic);

    // first event-ID reset, then beam
    event_id_reset();
    const int64_t start = now_;
    traffic_start_ = start;
    const uint64_t crossings_before = frontends_.crossings();
    const uint64_t fragments_before = frontends_.fragments_sent();
    frontends_.set_beam(true);
    throttle_raised_ = 0;
    throttle_total_ = 0;
    throttle_since_ = now_;
    watch_store_ = options_.long_run;

    std::vector<Action> actions = s.actions;
    std::stable_sort(actions.begin(), actions.end(), [](const Action& a, const Action& b) { return a.time_us < b.time_us; });
    const double traffic_us = options_.long_run && s.long_traffic_us > 0 ? s.long_traffic_us : s.traffic_us;
    for (const Action& a : actions) {
        run_until(start + static_cast<int64_t>(a.time_us * kMicrosecond));
        const std::string problem = act(s, a);
        if (!problem.empty())
            setup.error(problem);
    }
    run_until(start + static_cast<int64_t>(traffic_us * kMicrosecond));
    frontends_.set_beam(false);
    watch_store_ = false;
    const int64_t traffic_end = now_;
    const uint64_t crossings = frontends_.crossings() - crossings_before;

    // drain until every expected record is in and the wire is quiet
    int64_t quiet_since = now_;
    while (now_ < traffic_end + static_cast<int64_t>(s.drain_us * kMicrosecond)) {
        run_for(1.0);
        bool busy = !frontends_.queues_idle() || checker.outstanding() > 0;
        for (const auto& host : hosts_)
            busy = busy || !host->requests_idle();
        if (busy)
            quiet_since = now_;
        else if (now_ - quiet_since > 30 * kMicrosecond)
            break;
    }

    checker.finish(results);

    host_checks(results);

    const bool accesses = std::any_of(actions.begin(), actions.end(), [](const Action& a) {
        return a.words[0] == "domain_reset" || a.words[0] == "read" || a.words[0] == "read_bits";
    });
    if (registers_.errors() > 0 || accesses)
        results.push_back(registers_.result(""));
    if (throttle_checked_)
        results.push_back(throttle_check_.result(""));
    if (counters_checked_)
        results.push_back(counters_.result(""));

    // every port keeps receiving to the end of the traffic, when there are
    // enough MEPs for the round robin to reach each port late in the run
    uint64_t meps = 0;
    for (const auto& host : hosts_)
        meps += host->meps;
    if (meps >= 16) {
        Check ports("every port carries MEPs to the end");
        const int64_t last_quarter = traffic_end - (traffic_end - start) / 4;
        for (unsigned n = 0; n < 4; ++n)
            if (!hosts_[n]->consuming)
                ports.note("port " + std::to_string(n) + " not checked, its host stopped consuming");
            else if (hosts_[n]->last_mep < last_quarter)
                ports.error("port " + std::to_string(n) + " received no MEP in the last quarter of the traffic");
        results.push_back(ports.result(""));
    }

    if (throttle_)
        throttle_total_ += now_ - throttle_since_;
    uint64_t corrupted = 0;
    for (const uint64_t count : frontends_.corrupted)
        corrupted += count;
    const double traffic_time = static_cast<double>(traffic_end - start) / kMicrosecond;
    std::string summary = traffic_text + "; " + std::to_string(crossings) +
                          " crossings, " + std::to_string(frontends_.fragments_sent() - fragments_before) +
                          " fragments (" + std::to_string(corrupted) + " corrupted on purpose) in " +
                          text("%.1f", traffic_time) + " us; " +
                          std::to_string(checker.received()) + " records, " +
                          text("%.1f", checker.record_bytes() / 1024.0) + " KB; throttle raised " +
                          std::to_string(throttle_raised_) + " times for " +
                          text("%.1f", throttle_total_ / 1e6) + " us";
    if (store_reads_ > 0) {
        summary += "\n      store peak per bank, words of 8 bytes, from " + std::to_string(store_reads_) +
                   " reads of the bank-free registers:";
        for (unsigned bank = 0; bank < 4; ++bank)
            summary += " " + std::to_string(store_peak_[bank]);
        if (store_max_free_ == 0)
            summary += "\n      every bank-free read gave 0, so these peaks say nothing about the store";
    }
    for (unsigned n = 0; n < 4; ++n) {
        const Host& h = *hosts_[n];
        summary += "\n      port " + std::to_string(n) + ": " + std::to_string(h.meps) + " MEPs, " +
                   std::to_string(h.header_only) + " header-only, " + std::to_string(h.credits_sent) + " credits sent, " +
                   std::to_string(h.credits_lost) + " lost, " + std::to_string(phys_[n]->frames_lost) +
                   " frames lost at the PHY";
    }
    timing_.note(summary);
    results.push_back(timing_.result(""));
    if (setup.errors())
        results.push_back(setup.result(""));
}

// =============================================================================
// Host and credit cases
// =============================================================================

void Bench::setup_hosts(const Scenario& s)
{
    host_checks_ = s.strict_hosts || s.hosts_wait;
    for (const Action& a : s.actions)
        host_checks_ = host_checks_ || a.words[0] == "restart" || a.words[0] == "hold" ||
                       a.words[0] == "expect_header_only" || a.words[0] == "expect_drained";

    for (unsigned n = 0; n < 4; ++n) {
        Host& host = *hosts_[n];
        host.config.strict = s.strict_hosts;
        if (s.strict_hosts)
            host.config.refresh_us = 0.0;
        host.rule_error = [this, n](const std::string& e) { credits_.error("port " + std::to_string(n) + " " + e); };

        // The hosts have been silent since power-up, so a hub that never
        // had a grant is only reached while no host has sent one.
        if (!s.hosts_wait)
            host.start();
        else if (host.credits_sent > 0 || host.started())
            credits_.error("port " + std::to_string(n) + ": the host sent " + std::to_string(host.credits_sent) +
                           " credit messages before the scenario, so the hub is not in its power-up state");
    }
}

std::string Bench::host_step(const Action& a)
{
    const auto& w = a.words;
    auto port = [&](size_t i) { return static_cast<unsigned>(std::stoul(w[i])); };
    const double at = static_cast<double>(now_ - traffic_start_) / kMicrosecond;

    if (w[0] == "restart" && w.size() == 2 && port(1) < 4) {
        hosts_[port(1)]->restart(now_);
    } else if (w[0] == "hold" && w.size() == 3 && port(1) < 4 && (w[2] == "on" || w[2] == "off")) {
        hosts_[port(1)]->hold(w[2] == "on");
    } else if (w[0] == "hold" && w.size() == 3 && port(1) < 4) {
        hosts_[port(1)]->hold(true, now_ + static_cast<int64_t>(std::stod(w[2]) * kMicrosecond));
    } else if (w[0] == "expect_header_only" && (w.size() == 3 || w.size() == 5) && port(1) < 4) {
        HeaderOnlyWatch watch{port(1), now_, std::stod(w[2]), 0.0, 1};
        if (w.size() == 5) {
            watch.period_us = std::stod(w[3]);
            watch.count = static_cast<unsigned>(std::stoul(w[4]));
        }
        header_only_watches_.push_back(watch);
    } else if (w[0] == "expect_drained" && w.size() == 2) {
        const uint64_t least = std::stoull(w[1]);
        if (checker_->outstanding() > 0)
            credits_.error("at " + text("%.1f", at) + " us " + std::to_string(checker_->outstanding()) +
                           " expected events have not arrived");
        for (unsigned n = 0; n < 4; ++n)
            if (hosts_[n]->meps < least)
                credits_.error("at " + text("%.1f", at) + " us port " + std::to_string(n) + " has consumed " +
                               std::to_string(hosts_[n]->meps) + " MEPs, fewer than the " + std::to_string(least) +
                               " the case needs");
    } else {
        return "unknown host step";
    }
    return "";
}

// Header-only MEPs expected after a step: the first within its time, the
// others each one period after the one before, within 10 % and 1 us.
void Bench::host_checks(std::vector<CheckResult>& results)
{
    if (!host_checks_)
        return;
    auto since = [&](int64_t time) { return text("%.1f", static_cast<double>(time - traffic_start_) / kMicrosecond); };

    for (const HeaderOnlyWatch& watch : header_only_watches_) {
        const std::vector<int64_t>& times = hosts_[watch.port]->header_only_times;
        const std::string port = "port " + std::to_string(watch.port);
        const int64_t deadline = watch.from + static_cast<int64_t>(watch.first_us * kMicrosecond);
        auto first = std::lower_bound(times.begin(), times.end(), watch.from);
        if (first == times.end() || *first > deadline) {
            if (now_ < deadline)
                credits_.error(port + ": the run ended at " + since(now_) + " us, before the header-only MEP due by " +
                               since(deadline) + " us, so the check cannot decide");
            else
                credits_.error(port + ": no header-only MEP from " + since(watch.from) + " us to " + since(deadline) +
                               " us" + (first == times.end() ? "" : ", the next at " + since(*first) + " us"));
            continue;
        }
        const int64_t low = static_cast<int64_t>((0.9 * watch.period_us - 1.0) * kMicrosecond);
        const int64_t high = static_cast<int64_t>((1.1 * watch.period_us + 1.0) * kMicrosecond);
        for (unsigned k = 1; k < watch.count; ++k) {
            const auto previous = first + (k - 1);
            const auto next = first + k;
            if (next == times.end()) {
                const bool open = now_ < *previous + high;
                credits_.error(port + ": header-only MEP " + std::to_string(k + 1) + " of " +
                               std::to_string(watch.count) + " after " + since(*previous) + " us " +
                               (open ? "not seen before the run ended, so the check cannot decide"
                                     : "never came, period " + text("%.1f", watch.period_us) + " us"));
                break;
            }
            if (*next - *previous < low || *next - *previous > high) {
                credits_.error(port + ": header-only MEPs at " + since(*previous) + " and " + since(*next) +
                               " us, expected one period of " + text("%.1f", watch.period_us) + " us apart");
                break;
            }
        }
    }

    for (unsigned n = 0; n < 4; ++n) {
        const Host& h = *hosts_[n];
        std::string line = "port " + std::to_string(n) + ": " + std::to_string(h.header_only_times.size()) +
                           " header-only MEPs (" + std::to_string(h.broadcast) + " broadcast), first at " +
                           (h.header_only_times.empty() ? std::string("none") : since(h.header_only_times.front()) + " us") +
                           ", " + std::to_string(h.late_copies) + " late copies and " +
                           std::to_string(h.old_epoch_meps) + " MEPs of an older epoch dropped";
        for (const int64_t time : h.restart_times)
            line += ", restarted at " + since(time) + " us";
        credits_.note(line);
    }
    results.push_back(credits_.result(""));
}

}  // namespace tb
